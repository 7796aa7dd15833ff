# Clock-tree trial on a placed database (make clock-tree-trial): the tree and
# the edits that flow/cts.tcl makes after it, without timing repair, then the
# clk_core register arrivals by clock gate with placement parasitics. A report
# for judging tree settings at placement, with no verdict; nothing is saved.
# TRIAL_CTS_ARGS adds options of clock_tree_synthesis, TRIAL_CTS_BUFFERS
# replaces its buffer list, and CLOCK_STRUCTURE=trunk builds the own trunk.
source flow/setup.tcl
source flow/repair_procs.tcl
load_stage 3_place $::env(FLOW_MODE)
estimate_parasitics -placement

set extra {}
if {[info exists ::env(TRIAL_CTS_ARGS)]} {
    set extra $::env(TRIAL_CTS_ARGS)
}
set buffers {sg13g2_buf_4 sg13g2_buf_8}
if {[info exists ::env(TRIAL_CTS_BUFFERS)] && $::env(TRIAL_CTS_BUFFERS) ne ""} {
    set buffers $::env(TRIAL_CTS_BUFFERS)
}
if {$::env(CLOCK_STRUCTURE) eq "trunk"} {
    source flow/clock_trunk.tcl
} else {
    clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $buffers -sink_clustering_enable \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
        -dont_use_dummy_load -apply_ndr none -repair_clock_nets {*}$extra
}
estimate_parasitics -placement
buffer_clock_ports $::env(CLOCK_PORT_CELL)
detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(FLOW_MODE)
split_clock_fanout $::env(MAX_FANOUT)
estimate_parasitics -placement
repair_clock_leaves $::env(CLOCK_PIN_SLEW) $::env(CLOCK_LEAF_SPAN) $::env(CLOCK_LEAF_CELL)
estimate_parasitics -placement
buffer_clock_gate_outputs $::env(CLOCK_GATE_SLEW) $::env(CLOCK_GATE_CELL)
estimate_parasitics -placement
raise_late_gates clk_core $::env(CLOCK_GATE_LATE) $::env(CLOCK_GATE_TARGET) $::env(MAX_FANOUT) \
    $::env(CLOCK_PIN_SLEW) $::env(CLOCK_LEAF_CELL)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Arrivals by clock gate, walking up through buffers and inverters; the bank
# gates of a lane are counted as one group
set all {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk_core] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::env(SRAM_MACROS)} {
        continue
    }
    set value [get_property $pin arrival_max_rise]
    lappend all $value
    set gate "(no gate)"
    set levels 0
    set current $pin
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set driver_cell [get_cells -of_objects $driver]
        if {[string match sg13g2_*lgcp* [get_property $driver_cell ref_name]]} {
            set gate [regsub {\.u_cell$} [get_full_name $driver_cell] ""]
            regsub {^(g_lane\[\d\]\.u_lane)\.g_v\S*} $gate {\1 bank gates} gate
            break
        }
        incr levels
        set current [get_pins -of_objects $driver_cell -filter "direction == input"]
    }
    lappend arrivals($gate) $value
    lappend depths($gate) $levels
}

proc figures {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

puts "trial: clk_core register arrivals in ns, slow corner, late rising edge, placement parasitics"
puts [format "trial: %-40s %6s %7s %7s %7s %7s %7s" "clock gate" registers min mean max spread levels]
lassign [figures $all] count low mean high
puts [format "trial: %-40s %6d %7.3f %7.3f %7.3f %7.3f" "all registers" $count $low $mean $high [expr {$high - $low}]]
foreach gate [lsort [array names arrivals]] {
    if {[llength $arrivals($gate)] < 60} {
        continue
    }
    lassign [figures $arrivals($gate)] count low mean high
    lassign [figures $depths($gate)] - fewest - most
    puts [format "trial: %-40s %6d %7.3f %7.3f %7.3f %7.3f %3d-%-3d" $gate $count $low $mean $high \
        [expr {$high - $low}] $fewest $most]
}
report_design_area
