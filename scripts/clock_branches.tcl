# clk_core register arrivals by clock gate, slow corner (make report-clock-branches)
source flow/setup.tcl

set database $::env(BUILD_DIR)/6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    set database $::env(CHECK_ODB)
}
set spef [file rootname $database]_slow.spef
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "no $file"
        exit 1
    }
}
read_db $database
set ::clock_tree_built 1
prepare_design func
read_spef -corner slow $spef

proc arrival {pin} {
    tee -quiet -variable text [list report_arrival $pin -scene slow -digits 4]
    foreach line [split [string trim $text] "\n"] {
        if {[regexp {^\(clk_core \^\) r \S+:(\S+) f} $line -> late]} {
            return $late
        }
    }
    error "no rising clk_core arrival at [get_full_name $pin]"
}

# Gate and buffer levels above each register
set all {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk_core] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::env(SRAM_MACROS)} {
        continue
    }
    set value [arrival $pin]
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
            set gate [get_full_name $driver_cell]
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

# Branches, largest first
puts "clk_core register arrivals in ns, slow corner, late rising edge, parasitics from [file tail $spef]"
puts [format "%-52s %6s %7s %7s %7s %7s %7s" "clock gate" registers min mean max spread levels]
lassign [figures $all] count low mean high
puts [format "%-52s %6d %7.3f %7.3f %7.3f %7.3f" "all registers" $count $low $mean $high [expr {$high - $low}]]
set order [lsort -decreasing -integer -stride 2 -index 1 [concat {*}[lmap gate [array names arrivals] {
    list $gate [llength $arrivals($gate)]
}]]]
foreach {gate size} $order {
    lassign [figures $arrivals($gate)] count low mean high
    lassign [figures $depths($gate)] - fewest - most
    puts [format "%-52s %6d %7.3f %7.3f %7.3f %7.3f %3d-%-3d" $gate $count $low $mean $high \
        [expr {$high - $low}] $fewest $most]
}
