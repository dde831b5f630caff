# Snoop ring top level on VDD, with eight ring_stop tiles
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.0                  # top share of 3.0% at 1.25x peak: 2.4% at the workload, 0.4% left to the tile

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# AGENT PORTS
[[timing.port]]
name = "agt*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# OTHER PORTS AND CLOCKS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_snoops_per_kcycle"         # FIGURE snoops_per_kcycle, sustained workload, all stops injecting on both rails
min = 2000

[[goal]]
figure = "bench_cresps_per_kcycle"         # FIGURE cresps_per_kcycle, same run and window
min = 2000

[[goal]]
figure = "bench_uncontended_latency_cycles"   # FIGURE uncontended_latency_cycles, request taken to combined response out
max = 30

# OUTLINE
[[goal]]
figure = "die_area_um2"            # eight tiles at 62%, two U-turn channels, spine and edge strips: 496.53 x 141.75 um at RTL freeze
max = 70400
