include = "signoff/snoop_ring.limits.toml"
design = "eco/release-1.4/design.json"
patience = 3                       # eight stops' RTL in every simulation and proof

# The top of release 1.4, laid out again from the repaired RTL over release
# 1.3's tile, which is not changed. Everything from the modes on is as in
# release 1.3's configuration, with the reload run among the extra benches
# and the reload request among the qualified crossings' ends.
[files]
synth = "build/flow_top_1.4/synth/snoop_ring.v"
def = "build/flow_top_1.4/final.def"
gds = "build/flow_top_1.4/final.gds"

# FROZEN OUTLINE AND PINS
# The top keeps the die, ports, pins and pin order of releases 1.0 to 1.2, so
# that the chip's floorplan and bumps stay. Release 1.1's ECO changed none of
# them, so release 1.0's routed top is the start.
[frozen]
start = "build/flow_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip is planned around the top's outline and pins, which every release keeps"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/snoop_ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_ring.sdc"]

# SUSTAINED RUNS AND THE RELOAD AFTER RST_N
# The top bench again, with the runs that do not fit in the design's list of
# twelve: staggered starts in fixed orders, with agents that free their
# combined-response buffers up to two cycles late, and rst_n around the
# transfer of a write at every fourth offset. Every mutant repeats these runs,
# so the reload run takes every fourth of its 41 offsets here; make bench-1.4
# runs all of them.
[[extra_bench]]
top = "snoop_ring_tb"
files = ["build/release-1.4/src/tb/ring_model.sv", "build/release-1.4/src/tb/snoop_ring_tb.sv"]
inc = ["build/release-1.4/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=sustained_late", "+test=sustained_late +seed=13", "+test=sustained_late +seed=35",
            "+test=reset_race +race_stride=4"]

# HARDENED TILE
[[macro]]
name = "ring_stop"
lef = "build/flow_stop_1.3/views/ring_stop.lef"
gds = "build/flow_stop_1.3/final.gds"
lib = { slow = "build/flow_stop_1.3/views/ring_stop_SS.lib", typical = "build/flow_stop_1.3/views/ring_stop_TT.lib", fast = "build/flow_stop_1.3/views/ring_stop_FF.lib" }
report = "build/signoff_stop_1.3/report.json"

# PORTS BEYOND THE LOCKED ROWS
# Agent and APB budgets scale with the clk period in shift. Scan ports take a
# tenth of the period and the power request leaves like an agent output.
[[timing.port]]
name = "agt*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.1]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.1]

[[timing.port]]
name = "pwr_ring_req"
output_ns = [0.0, 0.45]

# SUPPLY FEED POINTS
# Each bump feeds the M9 straps of its net under its 16 um pad, at five points
# along the pad. The points are copied from power_sources.toml, which the
# floorplan stage writes from the straps as built (flow/top/bumps.tcl). Each
# stop draws the power that the tile's own sign-off measured in the same
# workload, since its timing view carries none.
[power]
macro_mw.ring_stop = 10.1
sources.VDD_RING = [
    ["M9", 29.716, 14.475], ["M9", 29.716, 17.675], ["M9", 29.716, 20.875], ["M9", 29.716, 24.075], ["M9", 29.716, 27.275],
    ["M9", 19.716, 14.475], ["M9", 19.716, 17.675], ["M9", 19.716, 20.875], ["M9", 19.716, 24.075], ["M9", 19.716, 27.275],
    ["M9", 179.716, 14.475], ["M9", 179.716, 17.675], ["M9", 179.716, 20.875], ["M9", 179.716, 24.075], ["M9", 179.716, 27.275],
    ["M9", 169.716, 14.475], ["M9", 169.716, 17.675], ["M9", 169.716, 20.875], ["M9", 169.716, 24.075], ["M9", 169.716, 27.275],
    ["M9", 329.716, 14.475], ["M9", 329.716, 17.675], ["M9", 329.716, 20.875], ["M9", 329.716, 24.075], ["M9", 329.716, 27.275],
    ["M9", 319.716, 14.475], ["M9", 319.716, 17.675], ["M9", 319.716, 20.875], ["M9", 319.716, 24.075], ["M9", 319.716, 27.275],
    ["M9", 479.716, 14.475], ["M9", 479.716, 17.675], ["M9", 479.716, 20.875], ["M9", 479.716, 24.075], ["M9", 479.716, 27.275],
    ["M9", 469.716, 14.475], ["M9", 469.716, 17.675], ["M9", 469.716, 20.875], ["M9", 469.716, 24.075], ["M9", 469.716, 27.275],
    ["M9", 129.716, 64.475], ["M9", 129.716, 67.675], ["M9", 129.716, 70.875], ["M9", 129.716, 74.075], ["M9", 129.716, 77.275],
    ["M9", 119.716, 64.475], ["M9", 119.716, 67.675], ["M9", 119.716, 70.875], ["M9", 119.716, 74.075], ["M9", 119.716, 77.275],
    ["M9", 279.716, 64.475], ["M9", 279.716, 67.675], ["M9", 279.716, 70.875], ["M9", 279.716, 74.075], ["M9", 279.716, 77.275],
    ["M9", 269.716, 64.475], ["M9", 269.716, 67.675], ["M9", 269.716, 70.875], ["M9", 269.716, 74.075], ["M9", 269.716, 77.275],
    ["M9", 429.716, 64.475], ["M9", 429.716, 67.675], ["M9", 429.716, 70.875], ["M9", 429.716, 74.075], ["M9", 429.716, 77.275],
    ["M9", 419.716, 64.475], ["M9", 419.716, 67.675], ["M9", 419.716, 70.875], ["M9", 419.716, 74.075], ["M9", 419.716, 77.275],
    ["M9", 79.716, 114.475], ["M9", 79.716, 117.675], ["M9", 79.716, 120.875], ["M9", 79.716, 124.075], ["M9", 79.716, 127.275],
    ["M9", 69.716, 114.475], ["M9", 69.716, 117.675], ["M9", 69.716, 120.875], ["M9", 69.716, 124.075], ["M9", 69.716, 127.275],
    ["M9", 229.716, 114.475], ["M9", 229.716, 117.675], ["M9", 229.716, 120.875], ["M9", 229.716, 124.075], ["M9", 229.716, 127.275],
    ["M9", 219.716, 114.475], ["M9", 219.716, 117.675], ["M9", 219.716, 120.875], ["M9", 219.716, 124.075], ["M9", 219.716, 127.275],
    ["M9", 379.716, 114.475], ["M9", 379.716, 117.675], ["M9", 379.716, 120.875], ["M9", 379.716, 124.075], ["M9", 379.716, 127.275],
    ["M9", 369.716, 114.475], ["M9", 369.716, 117.675], ["M9", 369.716, 120.875], ["M9", 369.716, 124.075], ["M9", 369.716, 127.275]
]
sources.VDD = [
    ["M9", 73.049, 14.475], ["M9", 73.049, 17.675], ["M9", 73.049, 20.875], ["M9", 73.049, 24.075], ["M9", 73.049, 27.275],
    ["M9", 223.049, 14.475], ["M9", 223.049, 17.675], ["M9", 223.049, 20.875], ["M9", 223.049, 24.075], ["M9", 223.049, 27.275],
    ["M9", 373.049, 14.475], ["M9", 373.049, 17.675], ["M9", 373.049, 20.875], ["M9", 373.049, 24.075], ["M9", 373.049, 27.275],
    ["M9", 23.049, 64.475], ["M9", 23.049, 67.675], ["M9", 23.049, 70.875], ["M9", 23.049, 74.075], ["M9", 23.049, 77.275],
    ["M9", 173.049, 64.475], ["M9", 173.049, 67.675], ["M9", 173.049, 70.875], ["M9", 173.049, 74.075], ["M9", 173.049, 77.275],
    ["M9", 323.049, 64.475], ["M9", 323.049, 67.675], ["M9", 323.049, 70.875], ["M9", 323.049, 74.075], ["M9", 323.049, 77.275],
    ["M9", 473.049, 64.475], ["M9", 473.049, 67.675], ["M9", 473.049, 70.875], ["M9", 473.049, 74.075], ["M9", 473.049, 77.275],
    ["M9", 123.049, 114.475], ["M9", 123.049, 117.675], ["M9", 123.049, 120.875], ["M9", 123.049, 124.075], ["M9", 123.049, 127.275],
    ["M9", 273.049, 114.475], ["M9", 273.049, 117.675], ["M9", 273.049, 120.875], ["M9", 273.049, 124.075], ["M9", 273.049, 127.275],
    ["M9", 423.049, 114.475], ["M9", 423.049, 117.675], ["M9", 423.049, 120.875], ["M9", 423.049, 124.075], ["M9", 423.049, 127.275]
]
sources.VSS = [
    ["M9", 126.382, 14.475], ["M9", 126.382, 17.675], ["M9", 126.382, 20.875], ["M9", 126.382, 24.075], ["M9", 126.382, 27.275],
    ["M9", 116.382, 14.475], ["M9", 116.382, 17.675], ["M9", 116.382, 20.875], ["M9", 116.382, 24.075], ["M9", 116.382, 27.275],
    ["M9", 276.382, 14.475], ["M9", 276.382, 17.675], ["M9", 276.382, 20.875], ["M9", 276.382, 24.075], ["M9", 276.382, 27.275],
    ["M9", 266.382, 14.475], ["M9", 266.382, 17.675], ["M9", 266.382, 20.875], ["M9", 266.382, 24.075], ["M9", 266.382, 27.275],
    ["M9", 426.382, 14.475], ["M9", 426.382, 17.675], ["M9", 426.382, 20.875], ["M9", 426.382, 24.075], ["M9", 426.382, 27.275],
    ["M9", 416.382, 14.475], ["M9", 416.382, 17.675], ["M9", 416.382, 20.875], ["M9", 416.382, 24.075], ["M9", 416.382, 27.275],
    ["M9", 76.382, 64.475], ["M9", 76.382, 67.675], ["M9", 76.382, 70.875], ["M9", 76.382, 74.075], ["M9", 76.382, 77.275],
    ["M9", 66.382, 64.475], ["M9", 66.382, 67.675], ["M9", 66.382, 70.875], ["M9", 66.382, 74.075], ["M9", 66.382, 77.275],
    ["M9", 226.382, 64.475], ["M9", 226.382, 67.675], ["M9", 226.382, 70.875], ["M9", 226.382, 74.075], ["M9", 226.382, 77.275],
    ["M9", 216.382, 64.475], ["M9", 216.382, 67.675], ["M9", 216.382, 70.875], ["M9", 216.382, 74.075], ["M9", 216.382, 77.275],
    ["M9", 376.382, 64.475], ["M9", 376.382, 67.675], ["M9", 376.382, 70.875], ["M9", 376.382, 74.075], ["M9", 376.382, 77.275],
    ["M9", 366.382, 64.475], ["M9", 366.382, 67.675], ["M9", 366.382, 70.875], ["M9", 366.382, 74.075], ["M9", 366.382, 77.275],
    ["M9", 26.382, 114.475], ["M9", 26.382, 117.675], ["M9", 26.382, 120.875], ["M9", 26.382, 124.075], ["M9", 26.382, 127.275],
    ["M9", 16.382, 114.475], ["M9", 16.382, 117.675], ["M9", 16.382, 120.875], ["M9", 16.382, 124.075], ["M9", 16.382, 127.275],
    ["M9", 176.382, 114.475], ["M9", 176.382, 117.675], ["M9", 176.382, 120.875], ["M9", 176.382, 124.075], ["M9", 176.382, 127.275],
    ["M9", 166.382, 114.475], ["M9", 166.382, 117.675], ["M9", 166.382, 120.875], ["M9", 166.382, 124.075], ["M9", 166.382, 127.275],
    ["M9", 326.382, 114.475], ["M9", 326.382, 117.675], ["M9", 326.382, 120.875], ["M9", 326.382, 124.075], ["M9", 326.382, 127.275],
    ["M9", 316.382, 114.475], ["M9", 316.382, 117.675], ["M9", 316.382, 120.875], ["M9", 316.382, 124.075], ["M9", 316.382, 127.275],
    ["M9", 476.382, 114.475], ["M9", 476.382, 117.675], ["M9", 476.382, 120.875], ["M9", 476.382, 124.075], ["M9", 476.382, 127.275],
    ["M9", 466.382, 114.475], ["M9", 466.382, 117.675], ["M9", 466.382, 120.875], ["M9", 466.382, 124.075], ["M9", 466.382, 127.275]
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops in layout and are stitched into chains 32 and 33"

# STRUCTURE
# The register map leaves the top bits of the APB data unused in both
# directions.
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register of the map reaches bit 22 or above, and RING_ID reads 0 in these bits"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable register, ERR_INJ, has 22 bits"

# CROSSINGS
# The regulator's answer, the two resets, both handshakes and the data that
# they qualify. Nothing else crosses between clk and pclk.
[[crossing]]
scheme = "synchroniser"
from = ["pwr_ring_good"]
reason = "the regulator drives it at any time; two flops take it into the clk domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_cfg_shadow.cfg_ack", "u_cfg_shadow.need_load", "u_ring_status.snap_req", "u_apb_regs.snap_ack"]
reason = "request and acknowledge of the configuration and snapshot handshakes, and the reload request; each level enters the other domain through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.launch_pwr_off", "u_apb_regs.launch_snoop_en", "u_apb_regs.launch_drain_limit", "u_apb_regs.launch_settle_count", "u_apb_regs.launch_err_inj", "u_apb_regs.launch_inj_go", "u_apb_regs.launch_mchk_clear", "u_apb_regs.launch_load"]
to = ["u_cfg_shadow.pwr_off", "u_cfg_shadow.snoop_en", "u_cfg_shadow.drain_limit", "u_cfg_shadow.settle_count", "u_cfg_shadow.inj_rail", "u_cfg_shadow.inj_presp", "u_cfg_shadow.inj_bit_a", "u_cfg_shadow.inj_en_a", "u_cfg_shadow.inj_bit_b", "u_cfg_shadow.inj_en_b", "u_cfg_shadow.inj_ctl", "u_cfg_shadow.inj_arm", "u_cfg_shadow.mchk_clear", "u_cfg_shadow.need_load"]
reason = "the launch registers hold still while cfg_req is high; the shadows load, and the reload request clears on a mask with every bit set, only on the synchronized request, before cfg_ack returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_status.snap_mchk", "u_ring_status.snap_pwr_status", "u_ring_status.snap_ce_count", "u_ring_status.snap_timeout_count"]
to = ["u_apb_regs.mchk", "u_apb_regs.pwr_status", "u_apb_regs.ce_count", "u_apb_regs.timeout_count"]
reason = "the snapshot registers hold still while snap_req is high; the APB copies load only on the synchronized request, before snap_ack returns"

# HAND-OFF VIEWS
# The top's constraints and power intent of release 1.4. The manifest is not
# compared, since it carries the commit and checksums of every build.
[[rebuilt]]
committed = "views/release-1.4/snoop_ring_*.sdc"
built = "build/handoff_1.4/snoop_ring_*.sdc"

[[rebuilt]]
committed = "views/release-1.4/snoop_ring.upf"
built = "build/handoff_1.4/snoop_ring.upf"
