# Final views of the routed block and its timing from extracted parasitics
source flow/setup.tcl
# The stage to finish: FINAL_STAGE where the Makefile names it (the ECO
# revision's 5_eco), else the repair after routing, which is a stage of its own
# run only when ROUTE_REPAIR is 1.
if {[info exists ::env(FINAL_STAGE)] && $::env(FINAL_STAGE) ne ""} {
    load_stage $::env(FINAL_STAGE) $::env(FLOW_MODE)
} elseif {$::env(ROUTE_REPAIR)} {
    load_stage 5_repair $::env(FLOW_MODE)
} else {
    load_stage 5_route $::env(FLOW_MODE)
}

# Views
# These are written before extraction, because extract_parasitics drops the
# router's patches from the database.
write_db $build/6_final.odb
write_verilog $build/6_final.v
write_def $build/6_final.def

# Extracted timing
extract_corners 6_final
puts "final: timing from extracted parasitics"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_clock_latency -digits 3
report_timing_summary final
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes $corner -digits 3
}

# SRAM read paths and input hold
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set clocks [get_pins -of_objects $sram -filter "lib_pin_name =~ ?_CLK"]
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    puts "final: [get_full_name $sram]"
    report_checks -path_delay max -from $clocks -scenes slow -format end -digits 3
    report_checks -path_delay min -to $inputs -format end -digits 3
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Typical parasitics for the hand-off
# Extracted last and read by no stage, because the flow times the slow and fast
# corners only. The RC is nominal, so no adjust_rc follows.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final_typ.spef
