# Ring stop tile, hardened once and placed eight times on VDD_RING
kind = "block"
kit = "asap7"
cells = 48000                      # twice the tile estimate of 24,000

[limits]
ir_drop_pct = 0.4                  # tile share of 3.0% at 1.25x peak: (3.0 / 1.25) - 2.0 at the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "*"
uncertainty_ns = [0.010, 0.030]

# OUTLINE
[[goal]]
figure = "die_area_um2"            # the tile at 62% utilization of its synthesized cells: 117.88 x 58.86 um at RTL freeze
max = 6940
