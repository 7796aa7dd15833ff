# Clock figures of a final database at one corner (make report-clock-figures)

proc fail {message} {
    puts "CLOCK FIGURES FAIL: $message"
    exit 1
}

proc figure {scope name value {unit ""} {where ""}} {
    puts [string trimright "CLOCK FIGURE $scope $name $value $unit $where"]
}

set corner $::env(CLOCK_FIGURES_CORNER)
set database $::env(CHECK_ODB)
set clocks {clk_core clk_reg}
if {![file exists $database]} {
    fail "no database at $database"
}

# Parasitics
# Until the final stage writes a typical SPEF, TYP_OPTIONAL=1 lets the report
# go on without that corner
set spef [file rootname $database]_$corner.spef
if {![file exists $spef]} {
    set reason "there is no [file tail $spef] beside $database"
    if {$corner ne "typ"} {
        fail "$corner corner not measured, because $reason"
    } elseif {![info exists ::env(TYP_OPTIONAL)] || $::env(TYP_OPTIONAL) ne "1"} {
        fail "typical corner not measured, because $reason (TYP_OPTIONAL=1 reports without it)"
    }
    puts "CLOCK FIGURES NOTE: typical corner not measured, because $reason"
    puts "CLOCK FIGURES DONE: typ"
    exit 0
}

# Libraries of this corner alone
switch $corner {
    slow {
        set libraries [list $::env(SLOW_LIB) {*}$::env(SRAM_SLOW_LIBS)]
    }
    typ {
        set libraries [list $::env(TYP_LIB) {*}$::env(SRAM_TYP_LIBS)]
    }
    fast {
        set libraries [list $::env(FAST_LIB) {*}$::env(SRAM_FAST_LIBS)]
    }
    default {
        fail "unknown corner $corner"
    }
}
define_corners $corner
foreach library $libraries {
    if {![file exists $library]} {
        fail "no library $library"
    }
    read_liberty -corner $corner $library
}

read_db $database
set block [ord::get_db_block]

# Negative run: the buffer behind the clk_core port is taken out, which leaves
# the whole clock network below it undriven
if {[info exists ::env(CLOCK_FIGURES_DAMAGE)] && $::env(CLOCK_FIGURES_DAMAGE) ne ""} {
    if {$::env(CLOCK_FIGURES_DAMAGE) ne "port_buffer"} {
        fail "unknown damage $::env(CLOCK_FIGURES_DAMAGE)"
    }
    set removed {}
    foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend removed [$iterm getInst]
        }
    }
    if {[llength $removed] != 1} {
        fail "clk_core drives [llength $removed] buffers, so the port buffer can't be removed"
    }
    puts "negative run: port buffer [[lindex $removed 0] getName] of clk_core removed"
    odb::dbInst_destroy [lindex $removed 0]
}

# Parasitics and constraints, in the flow's mode as the clock report reads them
read_spef -corner $corner $spef
set ::MODE $::env(FLOW_MODE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    fail "constraints not read on $database: $message"
}

# Clock network
# Each clock is walked from its port through buffers, inverters, delay cells
# and clock gates, as scripts/clock_report.tcl does. The level of a net is the
# number of clock cells between the port and that net.
foreach clock $clocks {
    set port_net [[$block findBTerm $clock] getNet]
    set levels([$port_net getId]) 0
    set nets($clock) [list $port_net]
    set cells($clock) {}
    set register_levels($clock) {}
    set sram_levels($clock) {}
    set reached($clock) 0
    set front [list $port_net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set level $levels([$net getId])
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set port [[$iterm getMTerm] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]
                    || ([string match sg13g2_*lgcp_* $master] && $port eq "CLK")} {
                    set output [$inst getFirstOutput]
                    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                        fail "clock cell [$inst getName] on $clock drives nothing"
                    }
                    set below [$output getNet]
                    set levels([$below getId]) [expr {$level + 1}]
                    lappend nets($clock) $below
                    lappend cells($clock) $inst
                    lappend next $below
                } elseif {[string match sg13g2_sdf* $master] && $port eq "CLK"} {
                    lappend register_levels($clock) $level
                    incr reached($clock)
                } elseif {[[$inst getMaster] isBlock] && [string match *_CLK $port]} {
                    lappend sram_levels($clock) $level
                } elseif {![string match sg13g2_antenna* $master]} {
                    fail "$clock reaches [$inst getName]/$port ($master), which is no clock pin, buffer or gate"
                }
            }
        }
        set front $next
    }
    if {$reached($clock) == 0} {
        fail "$clock reaches no register from its port"
    }
}

# Registers as the clock report takes them
foreach clock $clocks {
    set sinks($clock) {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::env(SRAM_MACROS)} {
            lappend sinks($clock) $pin
        }
    }
    if {[llength $sinks($clock)] != $reached($clock)} {
        fail "$clock clocks [llength $sinks($clock)] registers, but $reached($clock) are reached from its port"
    }
}

# Late rising arrival of the clock at a pin, in ns, read as in the clock report
proc arrival {pin clock} {
    tee -quiet -variable text [list report_arrival $pin -scene $::corner -digits 4]
    set found {}
    foreach line [split [string trim $text] "\n"] {
        if {[regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge early late]} {
            if {$name eq $clock && $edge eq "^"} {
                set found $late
            }
        } elseif {[string trim $line] ne ""} {
            fail "unread line in the arrivals of [get_full_name $pin]: $line"
        }
    }
    if {![string is double -strict $found]} {
        fail "no rising arrival of $clock at [get_full_name $pin] at the $::corner corner"
    }
    return $found
}

# Late transition at a pin, in ns, rise or fall, whichever is slower
proc transition {pin} {
    tee -quiet -variable text [list report_slews -scenes $::corner -digits 4 $pin]
    set found {}
    foreach line [split [string trim $text] "\n"] {
        if {[regexp {^\S+ \^ (\S+):(\S+) v (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]
            && [string is double -strict $rise_late] && [string is double -strict $fall_late]} {
            lappend found [expr {max($rise_late, $fall_late)}]
        } elseif {[string trim $line] ne ""} {
            fail "unread line in the transition of [get_full_name $pin]: $line"
        }
    }
    if {[llength $found] == 0} {
        fail "no transition at [get_full_name $pin] at the $::corner corner"
    }
    return [tcl::mathfunc::max {*}$found]
}

# Insertion delay and spread
foreach clock $clocks {
    set values {}
    foreach pin $sinks($clock) {
        lappend values [arrival $pin $clock]
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    figure $clock insertion_${corner}_mean [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] ns
    figure $clock insertion_${corner}_min [format %.3f $low] ns
    figure $clock insertion_${corner}_max [format %.3f $high] ns
    if {$corner in {slow fast}} {
        figure $clock spread_$corner [format %.3f [expr {$high - $low}]] ns
    }
}

# Clock arrival as sign-off and the port budgets take it: the registers' mean
# of the midpoint between early and late arrival, which lies about half the
# on-chip variation below the mean late arrival
foreach clock $clocks {
    set value [mean_clock_arrival $clock]
    if {![string is double -strict $value] || $value <= 0.0} {
        fail "no mean clock arrival of $clock at the $corner corner"
    }
    figure $clock clock_arrival_$corner [format %.3f $value] ns
}

# The other figures do not depend on the corner and are taken in the slow session
if {$corner ne "slow"} {
    puts "CLOCK FIGURES DONE: $corner"
    exit 0
}

# Worst transition on the clock nets
foreach clock $clocks {
    set sta_nets($clock) [lmap net $nets($clock) {get_nets [$net getName]}]
    set worst 0.0
    set worst_pin {}
    foreach net $sta_nets($clock) {
        foreach pin [get_pins -of_objects $net] {
            set value [transition $pin]
            if {$value > $worst} {
                set worst $value
                set worst_pin [get_full_name $pin]
            }
        }
    }
    if {$worst_pin eq ""} {
        fail "no transition on the clock nets of $clock"
    }
    figure $clock worst_transition_slow [format %.3f $worst] ns $worst_pin
}

# Levels
foreach clock $clocks {
    set sorted [lsort -integer $register_levels($clock)]
    figure $clock register_levels_min [lindex $sorted 0]
    figure $clock register_levels_max [lindex $sorted end]
    if {[llength $sram_levels($clock)]} {
        set sorted [lsort -integer $sram_levels($clock)]
        figure $clock sram_clock_pins [llength $sorted]
        figure $clock sram_levels_min [lindex $sorted 0]
        figure $clock sram_levels_max [lindex $sorted end]
    }
}
if {[llength $sram_levels(clk_core)] + [llength $sram_levels(clk_reg)] == 0} {
    fail "no SRAM clock pin is reached from the clock ports"
}

# Clock cells by type
set dbu [$block getDbUnitsPerMicron]
set all_count 0
set all_area 0.0
foreach clock $clocks {
    array unset count
    array unset area
    foreach inst $cells($clock) {
        set master [$inst getMaster]
        set name [$master getName]
        incr count($name)
        if {![info exists area($name)]} {
            set area($name) 0.0
        }
        set area($name) [expr {$area($name) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set total_count 0
    set total_area 0.0
    foreach name [lsort [array names count]] {
        figure $clock cells_$name $count($name)
        figure $clock cell_area_$name [format %.1f $area($name)] um2
        incr total_count $count($name)
        set total_area [expr {$total_area + $area($name)}]
    }
    figure $clock cells $total_count
    figure $clock cell_area [format %.1f $total_area] um2
    incr all_count $total_count
    set all_area [expr {$all_area + $total_area}]
}
figure clocks cells $all_count
figure clocks cell_area [format %.1f $all_area] um2

# Wire length
# report_wire_length stops printing a line a net after a thousand, so the
# lengths are read from its file
proc wire_length {nets} {
    close [file tempfile path]
    report_wire_length -net $nets -detailed_route -file $path
    set total 0.0
    set found 0
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^drt: \S+ (\S+) \d+\s*$} $line -> length] && [string is double -strict $length]} {
            set total [expr {$total + $length}]
            incr found
        }
    }
    close $stream
    file delete $path
    if {$found != [llength $nets]} {
        fail "[llength $nets] nets asked for, but $found wire lengths read"
    }
    return $total
}

set all_length 0.0
foreach clock $clocks {
    set length [wire_length $sta_nets($clock)]
    figure $clock wire_length [format %.1f $length] um
    set all_length [expr {$all_length + $length}]
}
figure clocks wire_length [format %.1f $all_length] um

tee -quiet -variable text {report_wire_length -net * -detailed_route -summary}
set total 0.0
set layers 0
foreach line [split $text "\n"] {
    if {[regexp {^(Metal\d|TopMetal\d)\s+(\S+)um\s+\S*%$} $line -> layer length]} {
        set total [expr {$total + $length}]
        incr layers
    }
}
if {$layers == 0} {
    fail "no routed wire length by layer in $database"
}
figure block wire_length [format %.1f $total] um

puts "CLOCK FIGURES DONE: $corner"
