# Clock nets routed ahead of the repair, and the trunk trimmed on their routes

set trim_block [ord::get_db_block]
set trim_db [ord::get_db]

# Clock network
# Every net from a clock port down through buffers, delay cells and clock gates
proc clock_network_nets {} {
    set queue {}
    foreach port {clk_core clk_reg} {
        lappend queue [[$::trim_block findBTerm $port] getNet]
    }
    set nets {}
    array set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[info exists seen([$net getId])]} {
            continue
        }
        set seen([$net getId]) 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
                || ([string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc clock_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
        || [string match sg13g2_slgcp* $master]}]
}

# Input pins on a net
proc net_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

# Layers
# Every clock net runs on Metal4 and Metal5, so that its routes and delays
# follow the global route that the trim reads. The trunk nets keep the default
# rule: on a rule of double width and spacing the detailed router left 184 of
# them open at their Metal1 pins and 391 minimum-area faults on Metal4 and
# Metal5, none of which its own check counted (run record r25).
foreach net [clock_network_nets] {
    $net setSigType CLOCK
}

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# The global-route parasitics are written out and read back, because the
# estimate drops the parasitics of every net on a resized cell: a buffer
# resized and resized back then read 44 ps early (clock_trunk_1869 in a trial
# on r18's placement), and a read SPEF keeps them.
proc clock_route {} {
    detailed_placement
    global_route -congestion_iterations 100 -allow_congestion
    estimate_parasitics -global_routing -spef_file $::build/4_cts_route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/4_cts_route_$corner.spef
    }
    reread_constraints
}

# Register clock pins of a clock, by the net that drives them
proc clock_leaves {clock} {
    set leaves [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(SRAM_MACROS)} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaves [$net getName] $pin
    }
    return $leaves
}

proc pin_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc pin_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc clock_spread {clock} {
    set arrivals {}
    dict for {net pins} [clock_leaves $clock] {
        foreach pin $pins {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    return [list [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end]]
}

proc report_clock_route {label} {
    foreach clock {clk_core clk_reg} {
        lassign [clock_spread $clock] low mean high
        puts [format "clock route: %s %s registers %.3f to %.3f ns, mean %.3f, spread %.3f" \
            $label $clock $low $high $mean [expr {$high - $low}]]
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach net [clock_network_nets] {
        foreach pin [net_loads $net] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            incr over [expr {$slew > $::env(CLOCK_NET_SLEW)}]
        }
    }
    puts [format "clock route: %s worst clock slew %.3f ns at %s, %d clock pins over %.2f ns" \
        $label $worst $worst_pin $over $::env(CLOCK_NET_SLEW)]
}

# Clock cells between the port and a net
proc clock_depth {net} {
    set id [$net getId]
    if {![info exists ::clock_depths($id)]} {
        set driver [$net getFirstOutput]
        if {[llength [$net getBTerms]] || $driver eq "NULL"} {
            set ::clock_depths($id) 0
        } else {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            set ::clock_depths($id) [expr {[clock_depth [$input getNet]] + 1}]
        }
    }
    return $::clock_depths($id)
}

proc report_clock_levels {} {
    array unset ::clock_depths
    foreach clock {clk_core clk_reg} {
        set depths {}
        dict for {name pins} [clock_leaves $clock] {
            lappend depths [clock_depth [$::trim_block findNet $name]]
        }
        set depths [lsort -integer $depths]
        set srams {}
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(SRAM_MACROS)} {
                lappend srams [clock_depth [[sta::sta_to_db_pin $pin] getNet]]
            }
        }
        set srams [lsort -integer $srams]
        puts [format "clock route: %s registers %d to %d cells below the port, SRAM clock pins %s" \
            $clock [lindex $depths 0] [lindex $depths end] \
            [expr {[llength $srams] ? "[lindex $srams 0] to [lindex $srams end]" : "none"}]]
    }
}

clock_route
report_clock_route "first route:"

# The trim holds leaf nets to 0.8 of CLOCK_PIN_SLEW on global routes, so that
# their detailed routes stay under the limit at which the repair after routing
# splits a leaf: in trial f (run record r21), held to the limit itself, seven
# leaves were split there with 19 buffers, after the trim.
set trim_leaf_slew [expr {0.8 * $::env(CLOCK_PIN_SLEW)}]

# Leaf nets whose routes give a register or SRAM clock pin a slow edge get a
# buffer beside each group of their loads, as after the tree
set slow_leaves [slow_clock_leaves $trim_leaf_slew 1]
estimate_parasitics -placement
buffer_clock_leaves $slow_leaves $::env(CLOCK_LEAF_SPAN) $::env(CLOCK_LEAF_CELL)
clock_route
report_clock_route "slow leaves:"

# Coarse trim
# Early subtrees get whole delay cells and buffers at their inputs, rounded
# down, as the trunk did on placement estimates (flow/clock_trunk.tcl)
foreach port {clk_core clk_reg} {
    trunk_trim $port {{sg13g2_dlygate4sd3_1 0.70} {sg13g2_dlygate4sd1_1 0.32} {sg13g2_buf_2 0.16}} down
}
clock_route
report_clock_route "coarse trim:"

# Fine trim
# Every clock buffer, from the port down, takes the size that brings the mean
# arrival of the registers below it nearest the target, so that a parent
# shifts its whole subtree and the leaves then correct each other by 20 to 60
# ps. A leaf buffer keeps its registers' clock edge under trim_leaf_slew, and a
# trunk buffer its loads under TRIM_TRUNK_SLEW, which leaves room below
# CLOCK_NET_SLEW for the detailed routes. Up to 64 registers a node are timed.
set trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trim_trunk_slew [expr {0.75 * $::env(CLOCK_NET_SLEW)}]

# Register clock pins below a net, and the clock buffers in the order met
proc subtree {net} {
    set id [$net getId]
    if {[info exists ::subtree_registers($id)]} {
        return $::subtree_registers($id)
    }
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        } elseif {[clock_cell $inst]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend registers {*}[subtree [$output getNet]]
            }
        } else {
            lappend registers [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set ::subtree_registers($id) $registers
    return $registers
}

proc sample {pins count} {
    set step [expr {max(1, [llength $pins] / $count)}]
    set picked {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend picked [lindex $pins $index]
    }
    return $picked
}

proc clock_buffers {port} {
    set order {}
    set queue [list [[$::trim_block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![clock_cell [$iterm getInst]]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::trim_sizes} {
                lappend order $inst
            }
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $order
}

proc tree_trim {port quantile} {
    array unset ::subtree_registers
    set means {}
    dict for {net pins} [clock_leaves $port] {
        lappend means [pin_mean $pins]
    }
    set means [lsort -real $means]
    set target [lindex $means [expr {int($quantile * ([llength $means] - 1))}]]
    set resized 0
    foreach inst [clock_buffers $port] {
        set net [[$inst getFirstOutput] getNet]
        set registers [sample [subtree $net] 64]
        if {[llength $registers] == 0} {
            continue
        }
        set loads [net_loads $net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![clock_cell [$iterm getInst]]} {
                set leaf 1
            }
        }
        set limit [expr {$leaf ? $::trim_leaf_slew : $::trim_trunk_slew}]
        # A size within the slew limit, nearest the target; the size that was
        # there keeps its place unless another gains 5 ps. Where no size meets
        # the limit, the fastest edge wins.
        set start [[$inst getMaster] getName]
        set tried {}
        foreach size [concat [list $start] [lsearch -all -inline -not -exact $::trim_sizes $start]] {
            $inst swapMaster [$::trim_db findMaster $size]
            lappend tried [list $size [expr {abs([pin_mean $registers] - $target)}] [pin_slew $loads]]
        }
        set best {}
        foreach entry $tried {
            lassign $entry size error slew
            if {$slew > $limit} {
                continue
            }
            if {$best eq "" || $error < $best_error - ($best eq $start ? 0.005 : 0.0)} {
                set best $size
                set best_error $error
            }
        }
        if {$best eq ""} {
            set best [lindex [lsort -real -index 2 $tried] 0 0]
        }
        $inst swapMaster [$::trim_db findMaster $best]
        incr resized [expr {$best ne $start}]
    }
    puts [format "clock route: %s trimmed to %.3f ns (quantile %.2f), %d buffers resized" \
        $port $target $quantile $resized]
}

# Leaf trim
# A subtree whose latest register meets the target can still hold leaves that
# come 0.2 ns early, more than a leaf's own size can add within the clock-pin
# slew limit (buf_8 to buf_4 adds about 80 ps). Each early leaf first gets one
# buf_2 ahead of it for every LEAF_PAD_STEP that it is early, rounded, and
# after a new route every leaf takes the size nearest the target as above.
# The pads are all placed before any is timed, because a new buffer drops the
# parasitics of the net that it splits until the next route.
set leaf_pad_step 0.10
set leaf_pads 0
proc leaf_target {port quantile} {
    set means {}
    dict for {net pins} [clock_leaves $port] {
        lappend means [pin_mean $pins]
    }
    set means [lsort -real $means]
    return [lindex $means [expr {int($quantile * ([llength $means] - 1))}]]
}

proc leaf_pad {port target} {
    set pads {}
    dict for {name pins} [clock_leaves $port] {
        set count [expr {int(round(($target - [pin_mean $pins]) / $::leaf_pad_step))}]
        if {$count > 0} {
            lappend pads [[[$::trim_block findNet $name] getFirstOutput] getInst] [expr {min($count, 3)}]
        }
    }
    # insert_buffer stops on read parasitics (EST-0104), so the estimate is
    # made again first; the next route times the pads
    estimate_parasitics -placement
    set added 0
    foreach {inst count} $pads {
        lassign [trunk_center $inst] x y
        set location [list [expr {double($x) / $::trunk_dbu}] [expr {double($y) / $::trunk_dbu}]]
        set input [sta::find_pin "[$inst getName]/A"]
        for {set index 0} {$index < $count} {incr index} {
            set pad clock_leaf_pad_$::leaf_pads
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $input] -location $location \
                -buffer_name $pad -net_name ${pad}_net
            [[$inst findITerm A] getNet] setSigType CLOCK
            incr ::leaf_pads
            incr added
        }
    }
    puts [format "clock route: %s leaves padded toward %.3f ns with %d buffers" $port $target $added]
}

proc leaf_size {port target} {
    set resized 0
    dict for {name pins} [clock_leaves $port] {
        set net [$::trim_block findNet $name]
        set inst [[$net getFirstOutput] getInst]
        set start [[$inst getMaster] getName]
        if {$start ni $::trim_sizes} {
            continue
        }
        set loads [net_loads $net]
        set tried {}
        foreach size [concat [list $start] [lsearch -all -inline -not -exact $::trim_sizes $start]] {
            $inst swapMaster [$::trim_db findMaster $size]
            lappend tried [list $size [expr {abs([pin_mean $pins] - $target)}] [pin_slew $loads]]
        }
        set best {}
        foreach entry $tried {
            lassign $entry size error slew
            if {$slew > $::trim_leaf_slew} {
                continue
            }
            if {$best eq "" || $error < $best_error - ($best eq $start ? 0.005 : 0.0)} {
                set best $size
                set best_error $error
            }
        }
        if {$best eq ""} {
            set best [lindex [lsort -real -index 2 $tried] 0 0]
        }
        $inst swapMaster [$::trim_db findMaster $best]
        incr resized [expr {$best ne $start}]
    }
    puts [format "clock route: %s leaves sized toward %.3f ns, %d resized" $port $target $resized]
}

foreach port {clk_core clk_reg} {
    tree_trim $port 0.5
}
clock_route
report_clock_route "tree trim:"

foreach port {clk_core clk_reg} {
    set leaf_targets($port) [leaf_target $port 0.8]
    leaf_pad $port $leaf_targets($port)
}
clock_route
report_clock_route "leaf pads:"

foreach pass {1 2} {
    foreach port {clk_core clk_reg} {
        leaf_size $port $leaf_targets($port)
    }
    clock_route
    report_clock_route "leaf sizes $pass:"
}

# The tree stays where it is from here on
set locked 0
foreach net [clock_network_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [clock_cell [$driver getInst]]} {
        [$driver getInst] setPlacementStatus FIRM
        incr locked
    }
}
puts "clock route: $locked clock cells fixed in place"
report_clock_levels
