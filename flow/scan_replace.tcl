# Every flip-flop becomes a scan flip-flop of the sdfrbpq family
scan_replace

# Until the chains are stitched after placement, each flip-flop shifts into
# itself, so that no scan pin floats and every endpoint stays timed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master]} {
        [$inst findITerm SCE] connect $scan_enable
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $output
        }
        [$inst findITerm SCD] connect $output
        incr scan
    } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] flip-flops without scan, such as [lrange $plain 0 4]"
}
puts "scan: $scan scan flip-flops"
