# Floorplan: L outline, scan cells, SRAMs, pins and power grid
source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
prepare_design $::env(FLOW_MODE)

# ABC buffers
# Synthesis buffers its own netlist for an ideal load; placement repairs from real wires instead.
remove_buffers

# Scan cells
# scan_replace crashes once the power grid exists, so it runs first.
source flow/scan_replace.tcl

# Outline from the cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
# Each tie cell is copied for every load it drives once the floorplan exists.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [llength [[$iterm getNet] getITerms]]
                set cell_area [expr {$cell_area + $area * ($loads - 1)}]
            }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set notch_share [expr {$::env(NOTCH_WIDTH) * $::env(NOTCH_HEIGHT)}]
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_area / ($::env(ASPECT_RATIO) * (1.0 - $notch_share)))}]
set core_width [expr {$core_height * $::env(ASPECT_RATIO)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, L core %.0f um2" $cell_area $macro_area $core_area]

# The three south-edge SRAMs and the register pins must fit in one row, and the
# east arm must hold three banks over the profile RAM.
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] matrix_width matrix_height
lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] profile_width profile_height
set south_pin_gap 250.0
set least_width [expr {2 * $matrix_width + $::env(MACRO_GAP) + $south_pin_gap + $profile_width}]
set least_arm [expr {$::env(NOTCH_CLEARANCE) + 3 * ($bank_height + $::env(BANK_CHANNEL)) + $profile_height}]
if {$core_width < $least_width} {
    puts [format "outline: width raised from %.0f to %.0f um to fit the south SRAM row" $core_width $least_width]
    set core_width $least_width
    set core_height [expr {$core_area / ($core_width * (1.0 - $notch_share))}]
}
if {$core_height * (1.0 - $::env(NOTCH_HEIGHT)) < $least_arm} {
    set core_height [expr {$least_arm / (1.0 - $::env(NOTCH_HEIGHT))}]
    puts [format "outline: height raised to %.0f um to fit the bank stack" $core_height]
}

if {$::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
    puts [format "outline: frozen core of %.2f x %.2f um, %.1f%% utilization" $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height * (1.0 - $notch_share))}]]
}

# Snap to sites and rows
set site_width 0.48
set row_height 3.78
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set notch_width [snap [expr {$core_width * $::env(NOTCH_WIDTH)}] $site_width]
set notch_height [snap [expr {$core_height * $::env(NOTCH_HEIGHT)}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
    $notch_x $die_height 0 $die_height]
set core_outline [list $margin_x $margin_y [expr {$die_width - $margin_x}] $margin_y \
    [expr {$die_width - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$die_height - $margin_y}] \
    $margin_x [expr {$die_height - $margin_y}]]
puts "outline: die [lmap value $die_outline {format %.2f $value}]"
initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite

# Routing tracks
# The kit's own tracks miss the cell grid; these follow the 0.48 um site and 0.42 um pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/macros.tcl
source flow/pins.tcl

# Rows under the SRAMs
# ROW_CUT_HALO_Y above 0 also cuts a row that only abuts an SRAM's lower or upper
# edge, whose rails and cells would reach into the SRAM's edge (its Metal1,
# NWell and implants start at the edge)
cut_rows -halo_width_x $::env(ROW_CUT_HALO) -halo_width_y $::env(ROW_CUT_HALO_Y)

# Tie cells
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

source flow/pdn.tcl

check_macros
check_supplies -floorplanning
save_stage 2_floorplan
