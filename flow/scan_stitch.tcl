# Scan chains stitched by location: 0 to 15 on clk_core, 16 on clk_reg

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {60 * $dbu}]

# Flip-flops by clock
set flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    set names [lsort -unique [lmap clock $clocks {get_name $clock}]]
    if {[llength $names] != 1 || ![dict exists $flops $names]} {
        error "scan: [$inst getName] is clocked by '$names'"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $names [list $row $along [$inst getName] $inst]
}

# A chain must not end on the first stage of a synchronizer, where a shift edge
# could meet a metastable capture of the foreign signal. Any flip-flop that takes
# its data straight from the other clock or from a reset pin counts as one.
proc synchronizer_input {inst clock} {
    if {[regexp {(^|\.)stage1(\\?\[|\$|$)} [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match rst_* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set source [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_sdfrbpq_* [[$source getMaster] getName]]} {
            set clocks [get_property [get_pins [$source getName]/CLK] clocks]
            return [expr {[lsearch -exact [lmap other $clocks {get_name $other}] $clock] < 0}]
        }
    }
    return 0
}

proc stitch {chain clock insts} {
    set block [ord::get_db_block]
    set last [lindex $insts end]
    if {[synchronizer_input $last $clock]} {
        set position [expr {[llength $insts] - 2}]
        while {$position >= 0 && [synchronizer_input [lindex $insts $position] $clock]} {
            incr position -1
        }
        if {$position < 0} {
            error "scan: chain $chain holds only synchronizer inputs"
        }
        set insts [concat [lreplace $insts $position $position] [list [lindex $insts $position]]]
    }

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
    }

    # Scan out through a buffer at the pin, replacing the RTL's tie
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out getITerms] {
        set driver [$iterm getInst]
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $out
    set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
    $buffer setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMax]
    $buffer setPlacementStatus PLACED
    return [llength $insts]
}

proc chain_split {entries count} {
    set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
    set total [llength $entries]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lmap entry [lrange $entries $first $last] {lindex $entry 3}]
    }
    return $chains
}

set chain 0
set lengths {}
foreach {clock count} [list clk_core $::env(SCAN_CHAINS_CORE) clk_reg $::env(SCAN_CHAINS_REG)] {
    foreach insts [chain_split [dict get $flops $clock] $count] {
        set length [stitch $chain $clock $insts]
        if {$length >= 800} {
            puts "WARNING scan: chain $chain has $length flip-flops, over the limit of 799"
        }
        lappend lengths $length
        incr chain
    }
}
global_connect
puts "scan: chains of $lengths flip-flops"
