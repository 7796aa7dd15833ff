# Haarlem-DFE constraints for the func and shift modes
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
# The flow implements func with both test inputs free (mode flow), so that the
# scan enable gets its buffer tree and the shift paths their hold repair.
if {$mode ni {func shift flow}} {
    error "haarlem_dfe.sdc: unknown mode $mode"
}

# Clocks
if {$mode in {func flow}} {
    set core_period 7.272
} else {
    set core_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# Functional mode holds the scan enable and the reset bypass off, shift mode holds both on.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
# Every input has the driver and every output the load of the limits, in both
# modes: sign-off asks for a driver on each input, clocks and resets included.
# The block's timing views are written without the drivers, because a timing
# model counts the clock port's driver into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.030 [all_outputs]
set_max_transition 1.2 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Sample and decision streams on clk_core
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set decision_outputs [get_ports {dec_valid dec_bits[*] dec_soft[*] dec_mode dec_first}]
if {$mode in {func flow}} {
    set sample_budget 2.6
    set decision_budget 3.3
} else {
    set sample_budget 16.0
    set decision_budget 16.0
}
set_input_delay {*}$core_outside -max $sample_budget $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max $sample_budget [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]
set_input_delay {*}$core_outside -max $decision_budget [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max $decision_budget $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs

# Register port on clk_reg
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
if {$mode in {func flow}} {
    set register_budget 20.0
} else {
    set register_budget 16.0
}
set_input_delay {*}$reg_outside -max $register_budget $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max $register_budget $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# Scan ports, chains 0 to 15 on clk_core and 16 on clk_reg
for {set chain 0} {$chain < 17} {incr chain} {
    if {$chain < 16} {
        set outside $core_outside
    } else {
        set outside $reg_outside
    }
    set_input_delay {*}$outside -max 16.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 16.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
# With the test inputs free, they are timed from the core clock edge, so that
# the flow sizes the scan enable tree for one core period.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]
}
# In func the chains carry functional data, and the tester neither drives scan_in
# nor reads scan_out, so only the hold checks of these ports stay.
if {$mode in {func flow}} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Crossings between clk_core and clk_reg
# Every crossing lands on a two-stage synchronizer or on held data qualified by one,
# so one core period bounds the skew against the handshake and hold is not checked.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Reset inputs
# Both resets assert asynchronously and are released through reset_sync, so their
# paths keep a bound of one core period and no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
