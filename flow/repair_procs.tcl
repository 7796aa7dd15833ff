# Edits ahead of timing repair, made after the clock tree (flow/cts.tcl) and
# again on the routed block (flow/repair.tcl, eco/eco.tcl). Each one finds its
# objects by query and does nothing where there is nothing to mend, so that a
# block whose earlier stages already avoid the fault passes through unchanged.

# Rows and supply rails at the SRAM edges
# An SRAM whose lower or upper edge lies on a row boundary has the followpin
# rail of the row beside it, and the Metal1 rails of the cells in that row,
# reaching 0.22 um into its outline, where they meet the SRAM's own Metal1.
# That row loses the piece beside the SRAM (widened by the row cut halo), and
# the rail loses the same piece. The cells that stood there are returned, for
# the legalizer to move.
proc clear_sram_edge_rows {halo_x reach} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db] getDbuPerMicron]
    set hx [expr {round($halo_x * $dbu)}]
    set near [expr {round($reach * $dbu)}]
    set displaced {}
    set rows_cut 0
    set rails_cut 0
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$sram getBBox]
        set x0 [expr {[$box xMin] - $hx}]
        set x1 [expr {[$box xMax] + $hx}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set sram_rows 0
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMax] <= $x0 || [$r xMin] >= $x1} {
                continue
            }
            set below [expr {[$r yMax] <= $y0 && [$r yMax] > $y0 - $near}]
            set above [expr {[$r yMin] >= $y1 && [$r yMin] < $y1 + $near}]
            if {!$below && !$above} {
                continue
            }
            # Cells in the piece that goes
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE"} {
                    continue
                }
                set b [$inst getBBox]
                if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMin] < [$r yMax] && [$b yMax] > [$r yMin]} {
                    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
                        $inst setPlacementStatus PLACED
                    }
                    lappend displaced [$inst getName]
                }
            }
            # The row, in up to two pieces
            set site [$row getSite]
            set origin [$row getOrigin]
            set ox [lindex $origin 0]
            set oy [lindex $origin 1]
            set step [$row getSpacing]
            set orient [$row getOrient]
            set dir [$row getDirection]
            set name [$row getName]
            set left [expr {($x0 - $ox) / $step}]
            set start [expr {$ox + (($x1 - $ox + $step - 1) / $step) * $step}]
            set right [expr {([$r xMax] - $start) / $step}]
            odb::dbRow_destroy $row
            if {$left > 0} {
                odb::dbRow_create $block ${name}_a $site $ox $oy $orient $dir $left $step
            }
            if {$right > 0} {
                odb::dbRow_create $block ${name}_b $site $start $oy $orient $dir $right $step
            }
            incr rows_cut
            incr sram_rows
        }
        # The followpin rails on the SRAM's edges, only where a row was cut
        # beside this SRAM: a rail without its row would leave that row's
        # cells fed from one side alone (run r11)
        if {$sram_rows == 0} {
            continue
        }
        foreach net {VDD VSS} {
            foreach swire [[$block findNet $net] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [$sbox getWireShapeType] ne "FOLLOWPIN"} {
                        continue
                    }
                    if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1} {
                        continue
                    }
                    if {[$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} {
                        continue
                    }
                    set layer [$sbox getTechLayer]
                    set sx0 [$sbox xMin]
                    set sx1 [$sbox xMax]
                    set sy0 [$sbox yMin]
                    set sy1 [$sbox yMax]
                    odb::dbSBox_destroy $sbox
                    if {$sx0 < $x0} {
                        odb::dbSBox_create $swire $layer $sx0 $sy0 $x0 $sy1 FOLLOWPIN
                    }
                    if {$sx1 > $x1} {
                        odb::dbSBox_create $swire $layer $x1 $sy0 $sx1 $sy1 FOLLOWPIN
                    }
                    incr rails_cut
                }
            }
        }
    }
    set displaced [lsort -unique $displaced]
    puts "repair: $rows_cut rows and $rails_cut rails cut back at SRAM edges, [llength $displaced] cells to move"
    return $displaced
}

# A buffer at each port
# Sign-off asks for a buffer between each switching port and the logic. A port
# whose net meets anything but buffers gets one, placed at the port.
proc buffer_port_nets {cell_name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db] getDbuPerMicron]
    set cell [lindex [get_lib_cells */$cell_name] 0]
    set master [[ord::get_db] findMaster $cell_name]
    set added 0
    # Inputs first: insert_buffer stops (EST-0104) once odb edits of the
    # output ports have left nets unestimated
    set bterms {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend bterms $bterm
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend bterms $bterm
        }
    }
    foreach bterm $bterms {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            set load [[$iterm getInst] getMaster]
            if {[$load getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            if {![string match sg13g2_buf_* [$load getName]]} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$bterm getIoType] eq "INPUT"} {
            # The buffer takes the port's loads onto a net of its own
            insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [$net getName]]] \
                -location [list $x $y] -buffer_name port_buffer_$added -net_name port_net_$added
        } else {
            # The port keeps its net, now driven by the buffer alone; the
            # driver and any other loads move to a new net at the buffer input
            set inner [odb::dbNet_create $block port_net_$added]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            set buffer [odb::dbInst_create $block $master port_buffer_$added]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
        }
        incr added
    }
    puts "repair: $added port buffers"
    return $added
}

# Clock nets over the fanout limit
# The tree builder can leave a root buffer driving all 32 of its leaf buffers.
# The loads are split by halving the longer side of their box until each group
# holds at most the limit, and each group gets a buffer of the driver's cell at
# its centre.
proc split_groups {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach p $pins {
        lappend xs [lindex $p 1]
        lappend ys [lindex $p 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $index $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [split_groups [lrange $sorted $half end] $limit]]
}

proc group_centre {group} {
    set sx 0.0
    set sy 0.0
    foreach p $group {
        set sx [expr {$sx + [lindex $p 1]}]
        set sy [expr {$sy + [lindex $p 2]}]
    }
    return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

proc iterm_point {iterm} {
    set dbu [[ord::get_db] getDbuPerMicron]
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            lappend loads [concat [list "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"] [iterm_point $iterm]]
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
        set groups [split_groups $loads $limit]
        puts "repair: [$net getName] drives [llength $loads] loads, split into [llength $groups] groups"
        foreach group $groups {
            set pins {}
            foreach p $group {
                lappend pins [get_pins [lindex $p 0]]
            }
            insert_buffer -buffer_cell $cell -load_pins $pins -location [group_centre $group] \
                -buffer_name clock_split_$added -net_name clock_split_net_$added
            set new [$block findNet clock_split_net_$added]
            if {$new ne "NULL"} {
                $new setSigType CLOCK
            }
            incr added
        }
    }
    puts "repair: $added clock buffers for fanout"
    return $added
}

# Clock-pin slew at the registers
# A leaf buffer that stands far from its registers gives their clock pins a
# slow edge. Each leaf net with a register clock pin over the limit (at the
# slow corner) gets a buffer beside each group of its registers, the groups
# being at most the given span across.
proc cluster_points {points span} {
    set groups {}
    foreach p [lsort -real -index 1 $points] {
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            set lead [lindex $groups $i 0]
            if {abs([lindex $p 1] - [lindex $lead 1]) + abs([lindex $p 2] - [lindex $lead 2]) <= $span} {
                lset groups $i [concat [lindex $groups $i] [list $p]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $p]
        }
    }
    return $groups
}

proc repair_clock_leaves {max_slew span cell_name} {
    return [buffer_clock_leaves [slow_clock_leaves $max_slew] $span $cell_name]
}

# Leaf nets with a register clock pin over the limit, and with macros set an
# SRAM clock pin too
proc slow_clock_leaves {max_slew {macros 0}} {
    set nets {}
    set pins [get_pins -hierarchical */CLK]
    if {$macros} {
        lappend pins {*}[get_pins -quiet -hierarchical */?_CLK]
    }
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $max_slew} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc buffer_clock_leaves {nets span cell_name} {
    set block [ord::get_db_block]
    set cell [lindex [get_lib_cells */$cell_name] 0]
    set added [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_leaf_*]]
    set start $added
    dict for {name net} $nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            lappend loads [concat [list "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"] [iterm_point $iterm]]
        }
        set groups [cluster_points $loads $span]
        puts "repair: clock net $name, [llength $loads] loads in [llength $groups] groups"
        foreach group $groups {
            set pins {}
            foreach p $group {
                lappend pins [get_pins [lindex $p 0]]
            }
            insert_buffer -buffer_cell $cell -load_pins $pins -location [group_centre $group] \
                -buffer_name clock_leaf_$added -net_name clock_leaf_net_$added
            set new [$block findNet clock_leaf_net_$added]
            if {$new ne "NULL"} {
                $new setSigType CLOCK
            }
            incr added
        }
    }
    puts "repair: [expr {$added - $start}] clock buffers beside registers"
    return [expr {$added - $start}]
}

# SRAM pins on long nets
# An SRAM input far from its driver sees a slow edge (the Liberty limit is
# 0.6 ns at the slow corner), and an SRAM output on a long net a load over its
# 64 fF limit. Such an input gets a buffer beside the pin that drives it alone,
# and such an output a buffer beside the pin that drives the rest of the net.
proc buffer_sram_pins {max_slew max_span cell_name} {
    set cell [lindex [get_lib_cells */$cell_name] 0]
    set dbu [[ord::get_db] getDbuPerMicron]
    set added 0
    foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $sram] {
            if {[string match *_CLK [get_name $pin]]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[get_property $pin direction] eq "input"} {
                set slew [get_property $pin slew_max]
                if {$slew eq "" || $slew <= $max_slew} {
                    continue
                }
                insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
                    -buffer_name sram_pin_buffer_$added -net_name sram_pin_net_$added
            } else {
                set span 0.0
                foreach other [$net getITerms] {
                    set b [[$other getInst] getBBox]
                    set d [expr {(abs(([$b xMin] + [$b xMax]) / 2.0 / $dbu - $x)
                                  + abs(([$b yMin] + [$b yMax]) / 2.0 / $dbu - $y))}]
                    set span [expr {max($span, $d)}]
                }
                if {$span <= $max_span} {
                    continue
                }
                insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [$net getName]]] \
                    -location [list $x $y] -buffer_name sram_pin_buffer_$added -net_name sram_pin_net_$added
            }
            incr added
        }
    }
    puts "repair: $added buffers at SRAM pins"
    return $added
}

# Signal nets that the slew repair leaves slow
# repair_design finds a slow net on the extraction but buffers it by its own
# estimate of the wire, a Steiner tree. A net whose route goes round an SRAM
# is far longer than that tree: on run r33, sg13g2_mux4_1 cells in the channel
# above history bank 3 drove loads 200 um below it, round the bank, with
# 0.22 pF of wire and 1.45 ns slew, and the mux4 has no larger size. Each net
# with an input pin still over `target` (ns, slow corner) gets a buffer of
# `cell_name` beside its driver that drives the whole net. Nets
# driven by a port, an SRAM or a buffer (which the sizing can grow), and
# clock nets, are left alone.
proc buffer_slow_nets {target cell_name} {
    set cell [lindex [get_lib_cells */$cell_name] 0]
    set dbu [[ord::get_db] getDbuPerMicron]
    set block [ord::get_db_block]
    set added [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] slow_net_buffer_*]]
    set start $added
    set seen [dict create]
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $target || [get_property $pin is_clock]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            puts "repair: [get_full_name $pin] at [format %.3f $slew] ns has no single cell driver"
            continue
        }
        set driver [get_cells -of_objects $drivers]
        set master [get_property $driver ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match sg13g2_buf_* $master]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $drivers]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts "repair: $net_name, [get_full_name $pin] at [format %.3f $slew] ns, driver [get_full_name $driver] ($master)"
        insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
            -buffer_name slow_net_buffer_$added -net_name slow_net_$added
        incr added
    }
    puts "repair: [expr {$added - $start}] buffers on slow nets"
    return [expr {$added - $start}]
}

# Delay cells on failing setup paths
# The hold repair puts its delay cell at a driver, for every load that then
# needed it. On a later layout the paths through such a cell can hold with room
# to spare while a setup path through it fails: on trial t35, smp_ready missed
# setup by 0.179 ns behind an sg13g2_dlygate4sd3_1 (0.82 ns) whose hold paths
# had 0.152 ns to spare, and the core reset synchronizer missed its max_delay
# by 0.334 ns behind another (hold 0.314 ns). A delay cell whose output has a
# setup slack under `setup_margin` (any path group, so every failing path
# through it counts, not only an endpoint's worst) takes the shortest of the
# kit's delay cells that leaves it at least `hold_margin` of hold slack at
# both corners, if that is shorter than its own. Only the cell changes, so the
# extracted parasitics of its nets stay true.
proc shrink_hold_cells {setup_margin hold_margin} {
    set order {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
    set changed 0
    set seen 0
    foreach inst [get_cells -filter "ref_name =~ sg13g2_dlygate4sd*"] {
        set master [get_property $inst ref_name]
        set position [lsearch -exact $order $master]
        if {$position < 0} {
            continue
        }
        set pin [get_pins -of_objects $inst -filter "direction == output"]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup >= $setup_margin} {
            continue
        }
        incr seen
        set hold [get_property $pin slack_min]
        set kept $master
        foreach shorter [lrange $order [expr {$position + 1}] end] {
            replace_cell $inst [lindex [get_lib_cells */$shorter] 0]
            if {[get_property $pin slack_min] >= $hold_margin} {
                set kept $shorter
            }
        }
        replace_cell $inst [lindex [get_lib_cells */$kept] 0]
        puts [format "repair: delay cell %s %s -> %s, setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
            [get_full_name $inst] $master $kept $setup [get_property $pin slack_max] $hold [get_property $pin slack_min]]
        if {$kept ne $master} {
            incr changed
        }
    }
    puts "repair: $changed of $seen delay cells on failing setup paths shortened"
    return $changed
}

# Slow stages on failing setup paths
# A cell without a larger size can stay slow on a failing path after sizing:
# on trial t35 an sg13g2_mux4_1 of the correlator's bank select took 0.91 ns
# to drive 0.093 pF on the path of five failing correlator endpoints. A stage
# slower than `delay_limit` (ns, slow corner, input to output) on the worst
# path of an endpoint under `setup_margin`, whose cell is not a buffer, gets a
# buffer of `cell_name` beside it that drives its whole net.
proc buffer_slow_stages {setup_margin delay_limit cell_name} {
    set cell [lindex [get_lib_cells */$cell_name] 0]
    set dbu [[ord::get_db] getDbuPerMicron]
    set block [ord::get_db_block]
    set added [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] slow_stage_buffer_*]]
    set start $added
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin -sort_by_slack] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]
                && $arrival - $previous > $delay_limit} {
                set inst [get_cells -of_objects $pin]
                set master [get_property $inst ref_name]
                if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]
                    && ![string match RM_IHPSG13_* $master]} {
                    set net [get_nets -of_objects $pin]
                    dict set nets [get_full_name $net] [list $net $pin $master [expr {$arrival - $previous}]]
                }
            }
            set previous $arrival
        }
    }
    dict for {net_name info} $nets {
        lassign $info net pin master delay
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts [format "repair: %s (%s) takes %.3f ns on a failing path, buffered" [get_full_name $pin] $master $delay]
        insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
            -buffer_name slow_stage_buffer_$added -net_name slow_stage_net_$added
        incr added
    }
    puts "repair: [expr {$added - $start}] buffers on slow stages of failing paths"
    return [expr {$added - $start}]
}

# Clock-gate outputs
# sg13g2_slgcp_1 is the kit's only gate with a test enable, and its subtree's
# first buffer can stand far from it. A gate whose output net has a load over
# the slew limit (slow corner) gets a buffer beside it that drives the net.
proc gate_register_clocks {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
                    lappend pins [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
                } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

proc buffer_clock_gate_outputs {max_slew cell_name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db] getDbuPerMicron]
    set cell [lindex [get_lib_cells */$cell_name] 0]
    set added 0
    foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"] {
        set out [get_pins -of_objects $gate -filter "direction == output"]
        set net [get_nets -of_objects $out]
        if {$net eq ""} {
            continue
        }
        set worst 0.0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst <= $max_slew} {
            continue
        }
        set box [[sta::sta_to_db_inst $gate] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts [format "repair: clock gate %s drives %s with %.3f ns" [get_full_name $gate] [get_full_name $net] $worst]
        set sinks [gate_register_clocks [sta::sta_to_db_net $net]]
        set before [mean_arrival $sinks]
        insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
            -buffer_name clock_gate_buffer_$added -net_name clock_gate_net_$added
        set new [$block findNet clock_gate_net_$added]
        if {$new ne "NULL"} {
            $new setSigType CLOCK
        }
        estimate_parasitics -placement
        set after [mean_arrival $sinks]
        # The tree was balanced with the slow edge in it: buffers ahead of the
        # gate's clock pin give back the delay that the buffer took out
        set delays 0
        while {$after < $before - 0.05 && $delays < 16} {
            set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
            insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_2] 0] \
                -load_pins $clock_pin -location [list $x $y] \
                -buffer_name clock_gate_delay_${added}_$delays -net_name clock_gate_delay_net_${added}_$delays
            [sta::sta_to_db_net [get_nets -of_objects $clock_pin]] setSigType CLOCK
            estimate_parasitics -placement
            set after [mean_arrival $sinks]
            incr delays
        }
        puts [format "repair: %d registers behind it at %.3f ns before, %.3f ns after, %d delay buffers" \
            [llength $sinks] $before $after $delays]
        incr added
    }
    puts "repair: $added buffers at clock-gate outputs"
    return $added
}

# A chain of buffers left without loads goes, up to the first other cell
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Late clock gates on the port budget
# Sign-off holds the registers on port paths within 0.5 ns of the mean
# register arrival (specification, Clocks; sign-off's clocks check). The
# registers behind a clock gate arrive later than the rest by the gate's own
# delay and its subtree, since the tree builder takes the gate's clock pin for
# a sink like any register: on r15 the sample ingress registers behind their
# gates came 0.632 ns after the mean at the slow corner. A gate whose latest
# register is more than `late` after the mean of all registers of its clock
# has its clock pin moved up its branch, to the buffer input that brings that
# register nearest `target` after the mean. A net that would then drive more
# than the fanout limit is passed over, and a moved clock pin whose edge is
# then over `max_slew` gets a buffer of `cell_name` beside the gate.
proc raise_late_gates {clock_name late target limit max_slew cell_name} {
    set dbu [[ord::get_db] getDbuPerMicron]
    set cell [lindex [get_lib_cells */$cell_name] 0]
    set registers [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered]
    set reference [mean_arrival $registers]
    puts [format "repair: %s, %d registers at a mean of %.3f ns" $clock_name [llength $registers] $reference]
    set moved 0
    foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"] {
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set clocks {}
        foreach clock [get_property $clock_pin clocks] {
            lappend clocks [get_full_name $clock]
        }
        if {$clocks ne [list $clock_name]} {
            continue
        }
        set out [get_pins -of_objects $gate -filter "direction == output"]
        set net [get_nets -of_objects $out]
        if {$net eq ""} {
            continue
        }
        set sinks [gate_register_clocks [sta::sta_to_db_net $net]]
        if {[llength $sinks] == 0} {
            continue
        }
        set latest 0.0
        foreach sink $sinks {
            set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
        }
        if {$latest - $reference <= $late} {
            continue
        }
        set start [get_property $clock_pin arrival_max_rise]
        set wanted [expr {$start - ($latest - $reference - $target)}]
        set iterm [sta::sta_to_db_pin $clock_pin]
        set old [$iterm getNet]
        set best $old
        set best_arrival $start
        set net $old
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set name [string map {\\ {}} [[$driver getInst] getName]]
            set arrival [get_property [get_pins $name/A] arrival_max_rise]
            set net [[[$driver getInst] findITerm A] getNet]
            if {[llength [$net getITerms]] <= $limit && abs($arrival - $wanted) < abs($best_arrival - $wanted)} {
                set best $net
                set best_arrival $arrival
            }
            if {$arrival < $wanted} {
                break
            }
        }
        set buffered ""
        if {$best ne $old} {
            $iterm disconnect
            $iterm connect $best
            remove_unloaded $old
            estimate_parasitics -placement
            incr moved
            # The net up the branch can be far off: a slow edge at the gate's
            # clock pin gets a buffer beside the gate
            set slew [get_property $clock_pin slew_max]
            if {$slew ne "" && $slew > $max_slew} {
                set box [[sta::sta_to_db_inst $gate] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                insert_buffer -buffer_cell $cell -load_pins $clock_pin -location [list $x $y] \
                    -buffer_name clock_gate_raise_$moved -net_name clock_gate_raise_net_$moved
                [sta::sta_to_db_net [get_nets -of_objects $clock_pin]] setSigType CLOCK
                estimate_parasitics -placement
                set buffered [format ", %.3f ns at the clock pin, buffered" $slew]
            }
        }
        set now 0.0
        foreach sink $sinks {
            set now [expr {max($now, [get_property $sink arrival_max_rise])}]
        }
        puts [format "repair: clock gate %s, %d registers, latest %.3f ns after the mean, now %.3f (clock pin %.3f ns, now %.3f on %s%s)" \
            [get_full_name $gate] [llength $sinks] [expr {$latest - $reference}] [expr {$now - $reference}] \
            $start $best_arrival [$best getName] $buffered]
    }
    puts "repair: $moved clock gates moved up their branches"
    return $moved
}

# Clock ports
# The tree builder puts its root buffer at the middle of the sinks, so the
# clock port drove about 1.3 mm of wire (252 fF on r14) with whatever drives
# it outside: 0.820 ns at the root buffer's input at the slow corner, over the
# ECO revision's 0.8 ns, on a net that the ECO may not change. Each clock port
# gets a buffer beside its pin that drives the port's net, so that every
# register's latency grows by the same delay.
proc buffer_clock_ports {cell_name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db] getDbuPerMicron]
    set cell [lindex [get_lib_cells */$cell_name] 0]
    set added 0
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $port]]
            if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
                continue
            }
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set name [get_full_name $port]
            insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [[$bterm getNet] getName]]] \
                -location [list $x $y] -buffer_name clock_port_buffer_$name -net_name clock_port_net_$name
            # The port's net now has the buffer alone, whose output takes the tree
            foreach load [[$bterm getNet] getITerms] {
                foreach iterm [[$load getInst] getITerms] {
                    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                        [$iterm getNet] setSigType CLOCK
                    }
                }
            }
            puts "repair: clock port $name buffered by $cell_name"
            incr added
        }
    }
    return $added
}

# Signal wires for the nets that a repair on the routed block makes or changes
# The placement estimate read such nets at about 0.8 of their extracted
# capacitance at the slow corner (r13's repair and its first ECO: 0.123 against
# 0.153 pF, 0.178 against 0.208 pF), so their setup sizing fell short. The
# platform's signal wire capacitance is raised by a quarter at the slow corner,
# and takes the extraction's 0.88 at the fast one.
proc set_repair_wire_rc {} {
    set resistance 2.07259e-03
    set capacitance 1.73072e-04
    set_wire_rc -signal -corner slow -resistance $resistance -capacitance [expr {$capacitance * 1.25}]
    set_wire_rc -signal -corner fast -resistance $resistance -capacitance [expr {$capacitance * 0.88}]
}
