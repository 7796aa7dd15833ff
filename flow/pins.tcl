# Pin placement: samples on the notch's inner edges, decisions west, the rest south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set notch_x $die_width
set notch_y [expr {[$die yMax] / double($dbu)}]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set x [expr {[[$points get $index] getX] / double($dbu)}]
    set y [expr {[[$points get $index] getY] / double($dbu)}]
    if {$x > 0 && $x < $die_width && $y > 0 && $y < [$die yMax] / double($dbu)} {
        set notch_x $x
        set notch_y $y
    }
}

proc bus {name width {from 0}} {
    set bits {}
    for {set bit $from} {$bit < $from + $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# SRAM boxes in um that reach into a window
proc srams_in {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        set box [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {
            expr {$value / double($dbu)}
        }]
        lassign $box left bottom right top
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
            lappend boxes $box
        }
    }
    return $boxes
}

# Pins in order along one edge, centred on the free span between from and to.
# Horizontal edges take Metal2 pins on the 0.48 um track grid, vertical edges Metal3 on 0.42 um.
proc spread {names edge position from to} {
    set count [llength $names]
    if {$edge eq "horizontal"} {
        set layer Metal2
        set track 0.48
        set size {0.2 1.0}
    } else {
        set layer Metal3
        set track 0.42
        set size {1.0 0.2}
    }
    set pitch [expr {min(5.04, ($to - $from) / ($count + 1))}]
    set pitch [expr {max($track, floor($pitch / $track) * $track)}]
    set start [expr {($from + $to) / 2.0 - $pitch * ($count - 1) / 2.0}]
    if {$start < $from} {
        error "pins: [llength $names] pins do not fit between $from and $to"
    }
    foreach name $names {
        set along [expr {round($start / $track) * $track}]
        if {$edge eq "horizontal"} {
            set location [list $along $position]
        } else {
            set location [list $position $along]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        set start [expr {$start + $pitch}]
    }
}

set clearance [expr {$::env(MACRO_HALO) + 10.0}]

# Samples: branch 0 and the handshake on the west inner edge, below bank 0
set die_height [expr {[$die yMax] / double($dbu)}]
set high $die_height
foreach box [srams_in [expr {$notch_x - 50}] $notch_y $notch_x $die_height] {
    set high [expr {min($high, [lindex $box 1] - $clearance)}]
}
spread [list smp_ready smp_valid {*}[bus smp_data 24]] vertical [expr {$notch_x - 0.5}] \
    [expr {$notch_y + $clearance}] $high

# Samples: branches 1 to 3 on the south inner edge
spread [bus smp_data 72 24] horizontal [expr {$notch_y - 0.5}] \
    [expr {$notch_x + $clearance}] [expr {$die_width - $clearance}]

# Decisions on the west edge, between the matrix RAMs
set low 0.0
set high $die_height
foreach box [srams_in 0 0 50 $die_height] {
    lassign $box left bottom right top
    if {$top < $die_height / 2.0} {
        set low [expr {max($low, $top + $clearance)}]
    } else {
        set high [expr {min($high, $bottom - $clearance)}]
    }
}
spread [list dec_ready dec_valid dec_first dec_mode {*}[bus dec_bits 4] {*}[bus dec_soft 32]] \
    vertical 0.5 $low $high

# Register port, clocks, resets and scan on the south edge, between u_mat[1] and u_prof
# The pins take the widest gap between the SRAMs on the south edge.
set widest 0.0
set west_end 0.0
foreach box [concat [lsort -real -index 0 [srams_in 0 0 $die_width 50]] [list [list $die_width 0 $die_width 0]]] {
    lassign $box west bottom east top
    if {$west - $west_end > $widest} {
        set widest [expr {$west - $west_end}]
        set left [expr {$west_end + $clearance}]
        set right [expr {$west - $clearance}]
    }
    set west_end [expr {max($west_end, $east)}]
}
spread [list {*}[bus scan_in 17] scan_en scan_mode rst_core_n clk_core clk_reg rst_reg_n \
    reg_req reg_we {*}[bus reg_addr 8] {*}[bus reg_wdata 32] reg_ack {*}[bus reg_rdata 32] \
    {*}[bus scan_out 17]] horizontal 0.5 $left $right

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}
