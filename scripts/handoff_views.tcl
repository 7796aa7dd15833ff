# Timing model of one revision in one mode at one corner, for the hand-off
source scripts/handoff_load.tcl
source scripts/port_timing.tcl
set work $::env(HANDOFF_WORK)
set view $::env(HANDOFF_MODE)_$corner

# Constraints without the port environment
# The driving cells stay out (::timing_view) and the output load goes back to
# zero, because the top level drives and loads the ports with its own cells. A
# timing model counts the clock port's driver into every arc.
set ::MODE $::env(HANDOFF_MODE)
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
set_load 0 [all_outputs]
write_sdc -no_timestamp $work/view_$view.sdc
set file [open $work/view_$view.sdc]
foreach line [split [read $file] "\n"] {
    if {[string match set_driving_cell* $line] || [string match set_drive* $line]
        || ([regexp {^set_load (?:-\S+ )*([0-9.eE+-]+) } $line -> load] && $load != 0)} {
        error "views: the model's constraints drive or load a port: $line"
    }
}
close $file

# Model and the figures that it must state
# write_timing_model leaves the constraints' timing derates out, so the block's
# figures are taken with and without them and the model is corrected by the
# difference afterwards (scripts/handoff_liberty.py).
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $work/model_$view.lib
write_port_timing $work/timing_${view}_derated.txt
unset_timing_derate
write_port_timing $work/timing_${view}_nominal.txt
