# The core clock at 600 ps, which no stop or port path can meet.
create_clock -name clk -period 600 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_propagated_clock [get_clocks clk]
