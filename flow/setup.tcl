# Kit views, corners and procs used by every stage
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# Libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach slow $::env(SRAM_SLOW_LIBS) fast $::env(SRAM_FAST_LIBS) {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}

# Stop on a constraint that names nothing or leaves an endpoint untimed
proc read_constraints {mode} {
    set ::MODE $mode
    tee -quiet -variable messages [list read_sdc $::env(SDC_FILE)]
    puts $messages
    if {[regexp {WARNING STA-\d+\][^\n]*(not found|no .* match|matches nothing)} $messages line]} {
        error "constraints: $line"
    }
    check_constraints
}

proc check_constraints {} {
    tee -quiet -variable setup [list check_setup -verbose -unconstrained_endpoints -no_clock \
        -generated_clocks -loops]
    if {[string trim $setup] ne ""} {
        puts $setup
        error "constraints: check_setup is not clean in mode $::MODE"
    }
}

# Cells the flow must not add, constraints and wire models
proc prepare_design {mode} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_sdfbbp_1
        sg13g2_sdfrbp_* sg13g2_dl* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
    read_constraints $mode
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# From the clock tree on, the constraints propagate the clocks
proc load_stage {name mode} {
    read_db $::build/$name.odb
    set ::clock_tree_built [expr {[scan $name %d] >= 4}]
    prepare_design $mode
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_verilog $::build/$name.v
}

# Every instance joined to both supplies, every supply net joined to the grid
proc check_supplies {args} {
    set missing 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                incr missing
            }
        }
    }
    if {$missing} {
        error "supplies: $missing supply pins unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db] getDbuPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Core bounding box and the inner corner of the notch, in database units
proc core_outline {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inner [list [$core xMax] [$core yMax]]
    set points [[$block getCoreAreaPolygon] getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
        set x [[$points get $index] getX]
        set y [[$points get $index] getY]
        if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
            set inner [list $x $y]
        }
    }
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] {*}$inner]
}

# SRAMs inside the L, on the site grid and clear of each other
proc check_macros {} {
    lassign [core_outline] x0 y0 x1 y1 inner_x inner_y
    set dbu [[ord::get_db] getDbuPerMicron]
    set site [expr {round(0.48 * $dbu)}]
    set row [expr {round(3.78 * $dbu)}]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "[$inst getName] is not placed"
            continue
        }
        if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1
            || ([$box xMax] > $inner_x && [$box yMax] > $inner_y)} {
            lappend faults "[$inst getName] leaves the core"
        }
        if {[$box xMin] % $site || ([$box yMin] - $y0) % $row} {
            lappend faults "[$inst getName] is off the site grid"
        }
        foreach other $macros {
            if {[$other getName] <= [$inst getName]} {
                continue
            }
            set near [$other getBBox]
            if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]
                && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] == 0} {
        lappend faults "no SRAM in the design"
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] SRAMs legal"
}

# Chained repair buffers
# repair_timing can string dozens of rebuffer cells in a row on a side path and
# then give up on it. Every chained one is removed; the head of each chain stays.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
    puts "repair: [llength $chained] chained rebuffer cells removed"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}

# Parasitics from the routed wires, one SPEF a corner
# The extraction rules are nominal, so the capacitance is raised by 12% for the
# slow corner and lowered by 12% for the fast one.
proc extract_corners {prefix} {
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    foreach {corner factor} {slow 1.12 fast 0.88} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $::build/${prefix}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/${prefix}_$corner.spef
    }
    reread_constraints
}

# Port budgets count from the register whose clock arrival is nearest the
# mean (the SDC's at_mean_arrival), chosen when the constraints are read.
# Read before the parasitics, that register's arrival was 3.385 ns against
# sign-off's 3.724 ns on r13, so the flow saw 0.34 ns of slack on input paths
# that sign-off does not. The constraints are read again once the
# parasitics change.
proc reread_constraints {} {
    read_constraints $::env(FLOW_MODE)
}

# Timing summary at both corners
proc report_timing_summary {stage} {
    puts "$stage: timing"
    report_tns -max -digits 3
    report_tns -min -digits 3
    foreach corner {slow fast} {
        puts "$stage: corner $corner"
        report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
    }
}

# Hold at the SRAM inputs
# The SRAMs sample their inputs late and need about 1 ns of hold at the slow
# corner, which repair_timing mends one buffer at a time. Each input with a hold
# miss gets a chain of delay cells beside the SRAM pin instead, one cell at a
# time until the pin meets the margin at every corner, up to four cells.
set ::sram_hold_cells 0
proc repair_sram_hold {margin} {
    set cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
    set dbu [[ord::get_db] getDbuPerMicron]
    set added 0
    foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
            if {[string match *_CLK [get_name $pin]]} {
                continue
            }
            for {set cells 0} {$cells < 4} {incr cells} {
                set slack [get_property $pin slack_min]
                if {$slack eq "INF" || $slack >= $margin} {
                    break
                }
                set iterm [sta::sta_to_db_pin $pin]
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
                    -buffer_name sram_hold_$::sram_hold_cells -net_name sram_hold_net_$::sram_hold_cells
                incr ::sram_hold_cells
                incr added
            }
        }
    }
    puts "repair: $added delay cells at the SRAM inputs"
}
