# Setup fix on the repaired, routed block: the repair stage's sizing judged
# the block on the extraction before its own incremental route, and that
# route moves paths again (run r29: +0.001 ns on the extraction before it,
# -0.068 ns on the one after, and sign-off's setup -0.005 ns on one SRAM read
# path). This stage reads the extraction of its input (flow/extract.tcl, in
# a session of its own, as for the repair stage), sizes cells on the
# paths under FIX_SETUP_MARGIN (sizing alone, as in the repair stage, so that
# every net that keeps its pins keeps its extracted parasitics), repairs hold
# again, and routes only the nets whose pins changed. A block that already
# meets the margin is saved unchanged.
source flow/setup.tcl
source flow/repair_procs.tcl
set input $::env(FIX_INPUT)
# A second round (Makefile, ROUTE_FIX=2) runs this script again on the first
# round's routed block, under the name FIX_OUTPUT
set output [expr {[info exists ::env(FIX_OUTPUT)] ? $::env(FIX_OUTPUT) : "5_fix"}]
load_stage $input $::env(FLOW_MODE)
set block [ord::get_db_block]

set_repair_wire_rc
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/${::output}_before_$corner.spef
    }
    reread_constraints
}
read_parasitics
report_timing_summary fix

set margin $::env(FIX_SETUP_MARGIN)
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts [format "fix: worst setup %.3f ns, worst hold %.3f ns, setup margin %.3f ns" \
    $worst_setup $worst_hold $margin]
if {$worst_setup >= $margin && $worst_hold >= 0} {
    puts "fix: the block meets the margin, saved unchanged"
    save_stage $output
    return
}

# Connections before the fix; a net whose pins change, move or change cell
# size loses its wires, so that the router lays it again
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
# stale, so the parasitics are read again
read_parasitics

# Delay cells on failing paths are shortened first, while every net still has
# the extraction of the input (flow/repair_procs.tcl). replace_cell leaves the
# estimator's state behind (EST-0104 at the next insert_buffer), so the
# parasitics are read again after it.
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
shrink_hold_cells $margin $::env(SHRINK_HOLD_MARGIN)
read_parasitics

# Nets that the incremental route of the repair stage made slow again get a
# buffer beside their driver (flow/repair_procs.tcl)
buffer_slow_nets $::env(SLOW_NET_SLEW) $::env(SLOW_NET_CELL)
# Stages that no sizing can speed up on the failing paths get a buffer
buffer_slow_stages $margin $::env(SLOW_STAGE_DELAY) $::env(SLOW_NET_CELL)
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
# Delay cells on the paths still failing are shortened again, on the estimate
# for the nets that changed; nothing is inserted after this.
shrink_hold_cells $margin $::env(SHRINK_HOLD_MARGIN)
# No repair_design here: after the hold repair it stopped on a new hold
# buffer's net (RSZ-0074, no global route to its load, trial r30 first try).
# Sizing up only strengthens drivers, and the report below lists any slew left.
# The reports read the extraction again, with a placement estimate for the
# nets that changed, not the global routes.
read_parasitics
report_timing_summary fix
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Only new and resized cells are placed
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "fix: $added cells added, $resized resized"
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
puts "fix: $changed nets changed"

global_route -end_incremental -allow_congestion -congestion_report_file $build/${output}_congestion.rpt
set fill_cells [list sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1]
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/${output}_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas -report_file $build/${output}_antennas.rpt] == 0} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/${output}_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)
}
set antenna_violations [check_antennas -report_file $build/${output}_antennas.rpt]
check_placement -verbose
check_supplies
check_constraints

# Saved ahead of extraction, which rewrites the wires
save_stage $output
if {$antenna_violations} {
    puts "WARNING fix: $antenna_violations antenna violations remain"
}
extract_corners $output
report_timing_summary fix
report_check_types -max_slew -max_capacitance -max_fanout -violators
