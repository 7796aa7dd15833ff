# ECO to the extended-temperature revision (specification, section ECO revision), run
# on the frozen block's routed database: 60 ps of hold uncertainty and a 0.8 ns
# transition limit, from constraints/haarlem_dfe_eco.sdc. The clock tree, the
# SRAMs and the pins stay as they are; cells are only added or resized, and only
# new and resized cells are placed. Setup is repaired where the new cells cost it.
source flow/setup.tcl
source flow/repair_procs.tcl
set start $::env(ECO_START)
read_db $start/6_final.odb
set ::clock_tree_built 1
prepare_design $::env(FLOW_MODE)
set block [ord::get_db_block]
# The frozen block's own extraction of this database, read over a placement
# estimate that serves the nets which the ECO makes or changes
# The repair's signal wire setting (flow/repair_procs.tcl)
set_repair_wire_rc

proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::start/6_final_$corner.spef
    }
    reread_constraints
}
read_parasitics
puts "eco: start"
report_timing_summary eco
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Buffers too weak for the frozen block's extracted wires
# repair_design judges the nets that it changes on its own wire estimate, which
# can read a long net's slew lower than the extraction does (run r28: a port
# buffer, sg13g2_buf_4, drove two register D pins 0.55 mm away at 0.85 ns
# against the 0.8 ns limit, and repair_design left it). A data pin whose slew,
# on the extraction read in, stays above the limit less the margin gets its
# net's driver sized up a step, if that driver is a buffer; the round repeats
# until no pin is over or no buffer can grow. The clock tree is left alone.
proc upsize_weak_drivers {limit margin} {
    set target [expr {$limit * (1.0 - $margin / 100.0)}]
    set total 0
    for {set round 1} {$round <= 4} {incr round} {
        set resized 0
        set seen [dict create]
        foreach pin [get_pins -hierarchical -filter "direction == input" *] {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $target || [get_property $pin is_clock]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                puts "eco: [get_full_name $pin] at [format %.3f $slew] ns has no single driver"
                continue
            }
            set inst [get_cells -of_objects $drivers]
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [get_property $inst ref_name]
            if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} {
                puts "eco: [get_full_name $pin] at [format %.3f $slew] ns, driver $name ($master) not sized"
                continue
            }
            set next sg13g2_buf_[expr {$size * 2}]
            puts "eco: [get_full_name $pin] at [format %.3f $slew] ns, driver $name $master -> $next"
            replace_cell $inst [lindex [get_lib_cells */$next] 0]
            incr resized
        }
        set total [expr {$total + $resized}]
        if {$resized == 0} {
            break
        }
    }
    puts "eco: $total buffers sized up for slew"
    return $total
}

# Connections and cells before the ECO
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
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
pin_access
global_route -congestion_iterations 100
global_route -start_incremental

# Read again, because the filler removal and the routing above leave nets
# that the estimate marks stale, and insert_buffer then stops (EST-0104)
read_parasitics

# Transition first, then hold with the new uncertainty, then setup
# The registers keep their cells, because a resized register changes its
# clock net's load and wire, and the frozen tree's arrivals with them (the
# port budgets hang on the register nearest the mean arrival).
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
set_dont_use [get_lib_cells {*/sg13g2_sdfrbpq_* */sg13g2_dfrbpq_*}]
# SRAM inputs only: the outputs already drive the block's buffers at their
# pins. The span that buffer_sram_pins measures counts the SRAM's own centre,
# so a second call would buffer every output far from it again (224 outputs
# in the first ECOs).
buffer_sram_pins $::env(ECO_SRAM_PIN_SLEW) Inf $::env(PORT_BUFFER_CELL)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
upsize_weak_drivers $::env(ECO_MAX_TRANSITION) $::env(ECO_SLEW_MARGIN)
# Setup by sizing alone, so that the extracted parasitics of the nets stay true
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_timing_summary eco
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
puts "eco: $added cells added, $resized resized"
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
puts "eco: $changed nets changed"

global_route -end_incremental -allow_congestion -congestion_report_file $build/5_eco_congestion.rpt
set fill_cells [list sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1]
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/5_eco_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas -report_file $build/5_eco_antennas.rpt] == 0} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/5_eco_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)
}
set antenna_violations [check_antennas -report_file $build/5_eco_antennas.rpt]
check_placement -verbose
check_supplies
check_constraints

# Saved ahead of extraction, which rewrites the wires
save_stage 5_eco
if {$antenna_violations} {
    puts "WARNING eco: $antenna_violations antenna violations remain"
}
extract_corners 5_eco
report_timing_summary eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
