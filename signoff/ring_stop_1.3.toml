include = "signoff/ring_stop.limits.toml"
design = "eco/release-1.3/ring_stop.json"

# Release 1.3's tile: the repaired RTL laid out with release 1.2's settings,
# as a drop-in with release 1.0's abstract.
[files]
synth = "build/flow_stop_1.3/synth/ring_stop.v"
def = "build/flow_stop_1.3/final.def"
gds = "build/flow_stop_1.3/final.gds"

# FROZEN OUTLINE AND PINS
# The die, the pins and their order are those of release 1.0's tile as make
# rebuilds it, so that the chip keeps the tile's abstract.
[frozen]
start = "build/flow_stop/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip and the top are planned around release 1.0's abstract, which every release keeps"

# GOALS
# Release 1.2's power goal, 10% below release 1.0's 12.15 mW, at no less
# setup margin than the top's budgets allow for, in release 1.0's outline.
[[goal]]
figure = "power_mw"
max = 10.9

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "die_area_um2"
max = 6929.0

# POWER
# Mode, corner and workload of release 1.0's measurement.
[power]
mode = "func"
corner = "TT"
workload = "+test=workload"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ring_stop.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop.sdc"]

# TILE BENCH
# The stop alone, between a model of the other seven stops of each rail and an
# agent that answers late, withholds credits and stalls. It reaches the parts
# of the stop that traffic through the top bench does not.
[[extra_bench]]
top = "ring_stop_tb"
files = ["build/release-1.3/src/tb/ring_model.sv", "build/release-1.3/src/tb/stop_neighbours.sv", "build/release-1.3/src/tb/ring_stop_tb.sv"]
inc = ["build/release-1.3/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=latency", "+test=random", "+test=outcome_parity", "+test=saturate", "+test=disabled",
            "+test=reserve_release", "+test=presp_reserve", "+test=records", "+test=outcome_queue",
            "+test=late_answer", "+test=table_max", "+test=errors"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after the first placement"

# PORT BUDGETS
# Shares of the 1000 ps cycle between this tile and its neighbours, as derived
# in the budget notes. Shift keeps the same delays at its 10 ns period.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_in_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "presp_in_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "req_out_*"
output_ns = [0.0, 0.82]
load_ff = 25

[[timing.port]]
name = "presp_out_*"
output_ns = [0.0, 0.82]
load_ff = 25

[[timing.port]]
name = "agt_*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "stop_rst"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "stop_id"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.67]

# HAND-OFF VIEWS
# The tile's abstract stays release 1.0's. Timing views and constraints are
# release 1.3's own.
[[rebuilt]]
committed = "views/ring_stop.lef"
built = "build/handoff_1.3/ring_stop.lef"

[[rebuilt]]
committed = "views/release-1.3/ring_stop_*.lib"
built = "build/handoff_1.3/ring_stop_*.lib"

[[rebuilt]]
committed = "views/release-1.3/ring_stop_*.sdc"
built = "build/handoff_1.3/ring_stop_*.sdc"
