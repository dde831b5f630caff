# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow runs without it and then
# leaves scan_en free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# In shift both clocks run at 100 MHz in phase and are timed together.
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if {$mode eq "shift"} {
    # Shift mode: every flop takes its scan input, clamps and stop clocks are held open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is a strap that stays put through a whole test, so the flow
    # holds it at its functional value like function does.
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # Functional mode: no shift.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# AGENT PORTS
# Budgets scale with the clk period, so shift keeps the same share of the cycle.
set agent_budget [expr {0.45 * $period}]
set agent_inputs [get_ports -filter "direction == input" agt*]
set_input_delay {*}$core_side -max $agent_budget $agent_inputs
set_input_delay {*}$core_side -min 0 $agent_inputs

set agent_outputs [get_ports -filter "direction == output" agt*]
set_output_delay {*}$core_side -max $agent_budget $agent_outputs
set_output_delay {*}$core_side -min 0 $agent_outputs

# REGULATOR
# The power request leaves a sequencer register like an agent output.
set_output_delay {*}$core_side -max $agent_budget [get_ports pwr_ring_req]
set_output_delay {*}$core_side -min 0 [get_ports pwr_ring_req]

# The regulator answers in its own time, so pwr_ring_good is bounded to one
# clk period into its synchronizer and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports pwr_ring_good] $period
set_false_path -hold -from [get_ports pwr_ring_good]

# RESETS
# Both resets assert asynchronously into their synchronizers. Each is bounded
# to one period of the clock that releases it, without a removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
set_false_path -hold -from [get_ports presetn]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# CLOCK CROSSINGS
if {$mode ne "shift"} {
    # pclk and clk are unrelated outside shift. Every crossing goes through a
    # synchronizer or a handshake, so it is bounded to one clk period, which
    # keeps the held data ahead of its request, and has no hold check.
    set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1000
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# SCAN PORTS
# Scan data and the test controls only matter in shift, and the stop chains
# run 400 um from the west edge, so these ports take a tenth of the period.
# Chain 33 holds the pclk flops, so its two ports are timed against pclk.
set scan_budget [expr {0.1 * $period}]
set core_scan_inputs [concat [get_ports {scan_en test_mode}] [get_ports -filter {full_name != scan_in[33]} scan_in*]]
set_input_delay {*}$core_side -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set core_scan_outputs [get_ports -filter {full_name != scan_out[33]} scan_out*]
set_output_delay {*}$core_side -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs

set apb_scan_budget 1000
set_input_delay {*}$apb_side -max $apb_scan_budget [get_ports {scan_in[33]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$apb_side -max $apb_scan_budget [get_ports {scan_out[33]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[33]}]
