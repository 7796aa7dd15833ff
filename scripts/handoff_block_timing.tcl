# The block's own port timing in one mode at one corner, against which the hand-off model is read back
source scripts/handoff_load.tcl
source scripts/port_timing.tcl

# The model's constraints: no port driver or load
set ::MODE $::env(HANDOFF_MODE)
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
set_load 0 [all_outputs]
write_port_timing $::env(CHECK_FIGURES)
