# Layout pictures of a stage's database, run under the GUI
source flow/setup.tcl
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# Clock network alone
# The builder and the trunk's route both give every net of the tree the
# CLOCK signal type, so the GUI's clock classes show exactly that network.
if {[info exists ::env(IMAGE_VIEW)] && $::env(IMAGE_VIEW) eq "clock"} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -area $area -width 1600 [file normalize $build/${stage}_clock.png]
    exit
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1600 [file normalize $build/$stage.png]

# Congestion is drawn from a global route of the placed database only
if {$stage ne "3_place"} {
    exit
}

# Congestion after global routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
global_route -allow_congestion
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1600 [file normalize $build/3_place_congestion.png]
