# SRAM placement by offsets from the core edges and the notch

# Core outline and the inner corner of the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [core_outline] {expr {$value / double($dbu)}}] \
    core_x0 core_y0 core_x1 core_y1 inner_x inner_y
if {$inner_x == $core_x1} {
    error "macros: the core outline has no notch"
}

# SRAMs by master and index
proc srams_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc sram {master index} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        regexp {\[(\d+)\\?\]} [$inst getName] -> number
        if {![info exists number] || $number == $index} {
            lappend found $inst
        }
        unset -nocomplain number
    }
    if {[llength $found] != 1} {
        error "macros: expected one $master with index $index, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_sram {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
    set y [expr {floor(($y - $::core_y0) / 3.78 + 1e-6) * 3.78 + $::core_y0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "macros: %-40s %-4s at %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

set matrix RM_IHPSG13_2P_256x32_c2_bm_bist
set bank RM_IHPSG13_1P_256x48_c2_bm_bist
set profile RM_IHPSG13_1P_256x32_c2_bm_bist
lassign [master_size $matrix] matrix_width matrix_height
lassign [master_size $bank] bank_width bank_height
lassign [master_size $profile] profile_width profile_height

# Matrix RAMs: two on the south edge facing up, a third at the northwest corner facing down
set lanes [llength [srams_of $matrix]]
if {$lanes < 2 || $lanes > 3} {
    error "macros: this floorplan holds two or three matrix RAMs, not $lanes"
}
place_sram [sram $matrix 0] $core_x0 $core_y0 MX
place_sram [sram $matrix 1] [expr {$core_x0 + $matrix_width + $::env(MACRO_GAP)}] $core_y0 MX
if {$lanes == 3} {
    place_sram [sram $matrix 2] $core_x0 [expr {$core_y1 - $matrix_height}] R0
}

# History banks: bank 0 against the notch, banks 1 to 3 stacked under it on the east edge
place_sram [sram $bank 0] [expr {$inner_x - $bank_width}] [expr {$core_y1 - $bank_height}] R0
set top [expr {$inner_y - $::env(NOTCH_CLEARANCE)}]
foreach index {1 2 3} {
    place_sram [sram $bank $index] [expr {$core_x1 - $bank_width}] [expr {$top - $bank_height}] R0
    set top [expr {$top - $bank_height - $::env(BANK_CHANNEL)}]
}

# Profile RAM on the south edge below bank 3, facing up into its channel
place_sram [sram $profile 0] [expr {$core_x1 - $profile_width}] $core_y0 MX

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs
# Non-pin sides get a hard halo; the pin side gets a channel held at a low density,
# so that the hold buffers for the SRAM inputs can go there now and in the ECO.
proc keep_out {x0 y0 x1 y1 {density 0}} {
    set x0 [expr {max($x0, $::core_x0)}]
    set y0 [expr {max($y0, $::core_y0)}]
    set x1 [expr {min($x1, $::core_x1)}]
    set y1 [expr {min($y1, $::core_y1)}]
    if {$x1 <= $x0 || $y1 <= $y0 || ($x0 >= $::inner_x && $y0 >= $::inner_y)} {
        return
    }
    if {$density} {
        create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
    } else {
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }
}

set halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)
set density $::env(PIN_CHANNEL_DENSITY)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    keep_out [expr {$x0 - $halo}] $y0 $x0 $y1
    keep_out $x1 $y0 [expr {$x1 + $halo}] $y1
    if {[$inst getOrient] eq "MX"} {
        keep_out [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0
        keep_out [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $channel}] $density
    } else {
        keep_out [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]
        keep_out [expr {$x0 - $halo}] [expr {$y0 - $channel}] [expr {$x1 + $halo}] $y0 $density
    }
}
