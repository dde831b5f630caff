# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow runs without it and then
# leaves scan_en and test_mode free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: no shift and no test override of the clock gates.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The tile's timing views are written without the input driver, because the
# timing model would add its delay to every arc and the top drives the pins
# with its own cells. TIMING_VIEW is set only for that step.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# A ring output drives the channel to the next stop, up to the U-turn at a row end.
set_load 25 [get_ports {req_out_* presp_out_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RING HOPS
set ring_inputs [get_ports {req_in_* presp_in_*}]
set_input_delay {*}$outside -max 250 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs

set ring_outputs [get_ports {req_out_* presp_out_*}]
set_output_delay {*}$outside -max 820 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# AGENT PORTS
set agent_inputs [get_ports -filter "direction == input" agt_*]
set_input_delay {*}$outside -max 150 $agent_inputs
set_input_delay {*}$outside -min 0 $agent_inputs

set agent_outputs [get_ports -filter "direction == output" agt_*]
set_output_delay {*}$outside -max 720 $agent_outputs
set_output_delay {*}$outside -min 0 $agent_outputs

# SPINE
set spine_inputs [get_ports {stop_id cfg_* scan_en test_mode scan_in}]
set_input_delay {*}$outside -max 350 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set_input_delay {*}$outside -max 250 [get_ports stop_rst]
set_input_delay {*}$outside -min 0 [get_ports stop_rst]

set spine_outputs [get_ports {sts_* scan_out}]
set_output_delay {*}$outside -max 670 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
