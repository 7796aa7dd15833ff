# Trunk trimmed on the extracted routes of the repaired block, then hold
# repaired again on new cells only
source flow/setup.tcl
source flow/repair_procs.tcl
load_stage 5_repair $::env(FLOW_MODE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# The repair stage extracts its database in a session of its own after saving
# it. As in that stage, they are read over a placement estimate, so that the
# pads and the nets that they split are estimated from their pins.
set_repair_wire_rc
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/5_repair_$corner.spef
    }
    reread_constraints
}
read_parasitics
report_timing_summary trim
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Leaves
# A leaf is a net that drives register clock pins alone, through a buffer.
# Leaves that also clock an SRAM keep their edge, because the SRAM's read and
# write paths were repaired against it, and so do nets that drive clock cells
# as well, and leaves behind a clock gate's output.
proc trim_leaves {clock} {
    set leaves [dict create]
    set skipped [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(SRAM_MACROS)} {
            dict set skipped [$net getName] 1
            continue
        }
        dict lappend leaves [$net getName] $pin
    }
    dict for {name pins} $leaves {
        set net [$::block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            dict set skipped $name 1
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr loads
            }
        }
        if {$loads != [llength $pins]} {
            dict set skipped $name 1
        }
    }
    foreach name [dict keys $skipped] {
        dict unset leaves $name
    }
    return [list $leaves [dict size $skipped]]
}

proc mean_of {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc register_spread {clock} {
    set arrivals [lsort -real [lmap pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(SRAM_MACROS)} {
            continue
        }
        get_property $pin arrival_max_rise
    }]]
    set count [llength $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end] $count]
}

proc report_spread {label} {
    foreach clock {clk_core clk_reg} {
        lassign [register_spread $clock] low median high count
        puts [format "trim: %s %s %d registers %.3f to %.3f ns, median %.3f, spread %.3f" \
            $label $clock $count $low $high $median [expr {$high - $low}]]
    }
}
report_spread "before"

# Connections before the trim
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

# Global routes again, for the incremental route after the trim
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
pin_access
global_route -congestion_iterations 100
global_route -start_incremental
read_parasitics

# Pads
# A leaf whose registers come earlier than the target by more than
# CLOCK_TRIM_TOLERANCE gets a buffer among its registers, between them and
# its own buffer, and, where that is not enough, up to three delay cells ahead of
# it. A cell, once in, stays: the timer stopped with signal 11 after pads were
# taken out again, whether through the database or its own commands. The
# trunk nets keep their wires and extracted parasitics that way, and only the
# short leaf nets are routed again. The cells are chosen by the arrival that
# they give the registers on the placement estimate of the new nets, with the
# registers' clock edge held under 0.8 of CLOCK_PIN_SLEW.
set leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set slew_limit [expr {0.8 * $::env(CLOCK_PIN_SLEW)}]
set tolerance $::env(CLOCK_TRIM_TOLERANCE)
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Best size of the leaf's pad, and of the delay cell ahead of it if any, as
# {error arrival leaf_cell delay_cell}
proc pad_choice {pins pad delay target} {
    set best {}
    set choices [list {}]
    if {$delay ne ""} {
        set choices $::delay_cells
    }
    foreach delay_cell $choices {
        if {$delay ne ""} {
            $delay swapMaster [$::db findMaster $delay_cell]
        }
        foreach leaf_cell $::leaf_cells {
            $pad swapMaster [$::db findMaster $leaf_cell]
            if {[worst_slew $pins] > $::slew_limit} {
                continue
            }
            set arrival [mean_of $pins]
            set error [expr {abs($arrival - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $arrival $leaf_cell $delay_cell]
            }
        }
    }
    if {$best eq ""} {
        set best [list Inf 0.0 sg13g2_buf_16 [lindex $::delay_cells 0]]
    }
    $pad swapMaster [$::db findMaster [lindex $best 2]]
    if {$delay ne ""} {
        $delay swapMaster [$::db findMaster [lindex $best 3]]
    }
    return $best
}

# Cell inserted at the driver of a net, beside the leaf's buffer
proc insert_at {pin location cell} {
    set name clock_trim_$::pads
    incr ::pads
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [sta::find_pin $pin]] -location $location \
        -buffer_name $name -net_name ${name}_net
}

# The cell that a buffer drives, antenna diodes aside
proc first_load {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            return [$iterm getInst]
        }
    }
    error "trim: [$inst getName] drives no cell"
}

set pads 0
foreach clock {clk_core clk_reg} {
    lassign [trim_leaves $clock] leaves skipped
    set means {}
    dict for {name pins} $leaves {
        lappend means [mean_of $pins]
    }
    set means [lsort -real $means]
    set target [lindex $means [expr {int($::env(CLOCK_TRIM_QUANTILE) * ([llength $means] - 1))}]]
    set quantiles {}
    foreach quantile {0 0.1 0.5 0.8 0.9 0.95 1} {
        lappend quantiles [format %.3f [lindex $means [expr {int($quantile * ([llength $means] - 1))}]]]
    }
    puts "trim: $clock leaf means at quantiles 0, 0.1, 0.5, 0.8, 0.9, 0.95 and 1: $quantiles ns"

    set early {}
    dict for {name pins} $leaves {
        set mean [mean_of $pins]
        if {$mean < $target - $tolerance} {
            lappend early [list [[[$block findNet $name] getFirstOutput] getInst] $pins $mean]
        }
    }
    puts [format "trim: %s target %.3f ns (quantile %.2f of %d leaves), %d leaves early, %d leaves left alone" \
        $clock $target $::env(CLOCK_TRIM_QUANTILE) [dict size $leaves] [llength $early] $skipped]

    set padded 0
    set delayed 0
    set short 0
    foreach entry $early {
        lassign $entry buffer pins mean
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
        set output "[$buffer getName]/X"
        insert_at $output $location sg13g2_buf_8
        set pad [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
        [[$pad findITerm A] getNet] setSigType CLOCK
        [[$pad findITerm X] getNet] setSigType CLOCK
        set best [pad_choice $pins $pad "" $target]

        # Up to three delay cells ahead of the pad, the newest next to the buffer
        set delays 0
        while {[lindex $best 1] < $target - $tolerance && $delays < 3} {
            insert_at $output $location sg13g2_buf_1
            set delay [first_load $buffer]
            [[$delay findITerm X] getNet] setSigType CLOCK
            set best [pad_choice $pins $pad $delay $target]
            incr delays
        }
        incr delayed [expr {$delays > 0}]
        incr padded
        incr short [expr {[lindex $best 1] < $target - $tolerance}]
    }
    puts "trim: $clock $padded leaves padded, $delayed of them with delay cells, $short still early"
}
puts "trim: $pads cells added"
report_spread "padded, estimated"

# Hold and setup
# The delayed leaves capture later, so their hold is repaired again. Setup is
# mended by sizing alone, as in the repair stage, and registers have no other
# size that the flow may use.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
report_timing_summary trim
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalization
# Every cell that was there before the trim is locked, registers and the tree
# among them, so that only pads, hold cells and resized cells move. New cells
# keep two sites away from the clock cells: beside a trunk buffer's or leaf
# buffer's pins they left 114 trunk nets, whose wires the route kept,
# unconnected in the detailed router's check (DRT-0206).
set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $masters [$inst getName]] && ([string match sg13g2_buf_* $master]
        || [string match sg13g2_dlygate* $master] || [string match sg13g2_slgcp* $master])} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
            && [regexp {^\w+$} [$inst getName]]} {
            lappend clock_cells [$inst getName]
        }
    }
}
set_placement_padding -instances [get_cells $clock_cells] -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {PLACED FIRM} && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set_placement_padding -instances [get_cells $clock_cells] -left 0 -right 0
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

set after [net_pins]
set changed 0
set clock_changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
        incr clock_changed [expr {[$net getSigType] eq "CLOCK"}]
    }
}
puts "trim: $changed nets changed, $clock_changed of them clock nets"

# Route the changed nets
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_trim_congestion.rpt
set fill_cells [list sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1]
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/5_trim_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)

# Antennas, as in the repair stage
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas -report_file $build/5_trim_antennas.rpt] == 0} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/5_trim_drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITER)
}
set antenna_violations [check_antennas -report_file $build/5_trim_antennas.rpt]
check_placement -verbose
check_supplies
check_constraints

save_stage 5_trim
if {$antenna_violations} {
    puts "WARNING trim: $antenna_violations antenna violations remain"
}

extract_corners 5_trim
report_spread "routed"
report_timing_summary trim
report_check_types -max_slew -max_capacitance -max_fanout -violators
