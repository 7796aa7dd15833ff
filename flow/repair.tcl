# Repair on the routed block, with extracted parasitics: layout faults at the
# SRAM edges, port buffers, clock fanout and clock-pin slew, then slew,
# capacitance, hold and setup
source flow/setup.tcl
source flow/repair_procs.tcl
load_stage 5_route $::env(FLOW_MODE)
set block [ord::get_db_block]

# The parasitics come from flow/extract.tcl, run on the same database in a
# session of its own, because extraction rewrites the wires it reads. They are
# read over a placement estimate, so that a net which the repair makes or
# changes is estimated from its pins again. Without the estimate such a net
# had no parasitics at all, and on r11 and on the first repair of r13 a fanout
# buffer sized for that empty net then drove 0.21 pF with a 1.3 ns slew.
set_repair_wire_rc
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/5_repair_before_$corner.spef
    }
    reread_constraints
}
read_parasitics
report_timing_summary repair
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Connections before the repair
# A net whose pins change, move or change cell size loses its wires, so that
# the router lays it again. The others keep theirs.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# The global routes are laid again, so that the incremental route after the
# repair has the other nets' usage. The detailed wires stay.
remove_fillers
set clock_layers [expr {$::env(CLOCK_STRUCTURE) eq "trunk" ? "Metal4-Metal5" : "Metal2-Metal5"}]
set_routing_layers -signal Metal2-Metal5 -clock $clock_layers
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
pin_access
global_route -congestion_iterations 100
global_route -start_incremental

# The filler removal and the routing above leave nets that the estimate marks
# stale, and insert_buffer then stops (EST-0104), so the parasitics are read
# again
read_parasitics

# Layout and electrical faults (flow/repair_procs.tcl)
# The rows along an SRAM edge go before anything is placed again; the cells
# that stood in them are legalized with the new ones.
set displaced [dict create]
foreach name [clear_sram_edge_rows $::env(ROW_CUT_HALO) $::env(SRAM_EDGE_REACH)] {
    dict set displaced $name 1
}
buffer_port_nets $::env(PORT_BUFFER_CELL)
split_clock_fanout $::env(MAX_FANOUT)
repair_clock_leaves $::env(CLOCK_PIN_SLEW) $::env(CLOCK_LEAF_SPAN) $::env(CLOCK_LEAF_CELL)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
buffer_slow_nets $::env(SLOW_NET_SLEW) $::env(SLOW_NET_CELL)

# Hold, then slew again (a delay cell on a long net is slow), then setup, then
# hold again for what the setup repair moved
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_sram_hold $::env(HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Setup is mended by cell sizing alone: a resized cell keeps its nets and
# their extracted parasitics. Long nets behind a cell without a larger size
# (r18: an sg13g2_xnor2_1 driving 79 fF to a register 290 um away, 1.03 ns)
# are buffered by the slew repair above, which SLEW_MARGIN holds to the ECO
# revision's target. A trial that let the setup repair buffer as well strung
# 16 buf_1 in a row on one path (-0.70 ns after routing), and a run that
# removed such chains inside the incremental route stopped with signal 11 in
# the router's pin access.
if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
} else {
    puts "WARNING repair: setup repair skipped (REPAIR_SETUP=0)"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
report_timing_summary repair
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalization
# Cells that the repair left alone are locked, so that only new, resized and
# displaced cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $displaced $name]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_pins]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
puts "repair: $changed nets changed"

# Route the changed nets
# A little overflow is left to the detailed router rather than stopping here
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_repair_congestion.rpt
filler_placement [list sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1]
global_connect
detailed_route -output_drc $build/5_repair_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)

# Antennas, as at the end of the route stage
set fill_cells [list sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1]
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas -report_file $build/5_repair_antennas.rpt] == 0} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/5_repair_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)
}
set antenna_violations [check_antennas -report_file $build/5_repair_antennas.rpt]
check_placement -verbose
check_supplies
check_constraints

# The database is saved ahead of extraction, which rewrites the wires.
save_stage 5_repair
if {$antenna_violations} {
    puts "WARNING repair: $antenna_violations antenna violations remain"
}

extract_corners 5_repair
report_timing_summary repair
report_check_types -max_slew -max_capacitance -max_fanout -violators
