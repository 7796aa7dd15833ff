# Placement: global placement, scan stitching, electrical repair, legalization
source flow/setup.tcl
load_stage 2_floorplan $::env(FLOW_MODE)

# Routing resources
# Metal2 and Metal3 carry the SRAM pin escapes and most local wiring, so global
# routing keeps more of their tracks in reserve than of the upper layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

global_placement -density $::env(PLACE_DENSITY) {*}$::env(GPL_OPTIONS)

source flow/scan_stitch.tcl

# Electrical and setup repair
estimate_parasitics -placement
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
    remove_buffer_chains
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
    remove_buffer_chains
}
global_connect

# Legalization
# The detailed placer reads a partial blockage as a hard one, so the SRAM pin
# channels are released once global placement has spread the cells around them.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
check_constraints
save_stage 3_place
