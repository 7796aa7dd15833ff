# Hand-off views of the routed block: Liberty for one corner, and the LEF
# abstract and func-mode SDC with the slow one
set corner $::env(VIEW_CORNER)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# One corner a session
# With both corners loaded, the fast model takes the slow corner's clock to
# output delays, which would hide hold misses at the top level.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
set corner_name [string toupper $corner]
read_liberty $::env(${corner_name}_LIB)
foreach lib $::env(SRAM_${corner_name}_LIBS) {
    read_liberty $lib
}
read_db $build/6_final.odb

# Constraints and parasitics
# The views are written without the port driving cells, because the top level
# drives the ports with its own cells.
set ::MODE func
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FILE)
read_spef $build/6_final_$corner.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $build/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN_NAME).lef
    write_sdc -no_timestamp $build/$::env(DESIGN_NAME).sdc
}
