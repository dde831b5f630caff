include = "signoff/snoop_ring.limits.toml"
design = "design.json"
patience = 3                       # eight stops' RTL in every simulation and proof

[files]
synth = "build/flow_top/synth/snoop_ring.v"
def = "build/flow_top/final.def"
gds = "build/flow_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/snoop_ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_ring.sdc"]

# HARDENED TILE
[[macro]]
name = "ring_stop"
lef = "build/flow_stop/views/ring_stop.lef"
gds = "build/flow_stop/final.gds"
lib = { slow = "build/flow_stop/views/ring_stop_SS.lib", typical = "build/flow_stop/views/ring_stop_TT.lib", fast = "build/flow_stop/views/ring_stop_FF.lib" }
report = "build/signoff_stop/report.json"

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
macro_mw.ring_stop = 12.2
sources.VDD_RING = [
    ["M9", 29.932, 14.475], ["M9", 29.932, 17.675], ["M9", 29.932, 20.875], ["M9", 29.932, 24.075], ["M9", 29.932, 27.275],
    ["M9", 19.932, 14.475], ["M9", 19.932, 17.675], ["M9", 19.932, 20.875], ["M9", 19.932, 24.075], ["M9", 19.932, 27.275],
    ["M9", 179.932, 14.475], ["M9", 179.932, 17.675], ["M9", 179.932, 20.875], ["M9", 179.932, 24.075], ["M9", 179.932, 27.275],
    ["M9", 169.932, 14.475], ["M9", 169.932, 17.675], ["M9", 169.932, 20.875], ["M9", 169.932, 24.075], ["M9", 169.932, 27.275],
    ["M9", 329.932, 14.475], ["M9", 329.932, 17.675], ["M9", 329.932, 20.875], ["M9", 329.932, 24.075], ["M9", 329.932, 27.275],
    ["M9", 319.932, 14.475], ["M9", 319.932, 17.675], ["M9", 319.932, 20.875], ["M9", 319.932, 24.075], ["M9", 319.932, 27.275],
    ["M9", 479.932, 14.475], ["M9", 479.932, 17.675], ["M9", 479.932, 20.875], ["M9", 479.932, 24.075], ["M9", 479.932, 27.275],
    ["M9", 469.932, 14.475], ["M9", 469.932, 17.675], ["M9", 469.932, 20.875], ["M9", 469.932, 24.075], ["M9", 469.932, 27.275],
    ["M9", 129.932, 64.475], ["M9", 129.932, 67.675], ["M9", 129.932, 70.875], ["M9", 129.932, 74.075], ["M9", 129.932, 77.275],
    ["M9", 119.932, 64.475], ["M9", 119.932, 67.675], ["M9", 119.932, 70.875], ["M9", 119.932, 74.075], ["M9", 119.932, 77.275],
    ["M9", 279.932, 64.475], ["M9", 279.932, 67.675], ["M9", 279.932, 70.875], ["M9", 279.932, 74.075], ["M9", 279.932, 77.275],
    ["M9", 269.932, 64.475], ["M9", 269.932, 67.675], ["M9", 269.932, 70.875], ["M9", 269.932, 74.075], ["M9", 269.932, 77.275],
    ["M9", 429.932, 64.475], ["M9", 429.932, 67.675], ["M9", 429.932, 70.875], ["M9", 429.932, 74.075], ["M9", 429.932, 77.275],
    ["M9", 419.932, 64.475], ["M9", 419.932, 67.675], ["M9", 419.932, 70.875], ["M9", 419.932, 74.075], ["M9", 419.932, 77.275],
    ["M9", 79.932, 114.475], ["M9", 79.932, 117.675], ["M9", 79.932, 120.875], ["M9", 79.932, 124.075], ["M9", 79.932, 127.275],
    ["M9", 69.932, 114.475], ["M9", 69.932, 117.675], ["M9", 69.932, 120.875], ["M9", 69.932, 124.075], ["M9", 69.932, 127.275],
    ["M9", 229.932, 114.475], ["M9", 229.932, 117.675], ["M9", 229.932, 120.875], ["M9", 229.932, 124.075], ["M9", 229.932, 127.275],
    ["M9", 219.932, 114.475], ["M9", 219.932, 117.675], ["M9", 219.932, 120.875], ["M9", 219.932, 124.075], ["M9", 219.932, 127.275],
    ["M9", 379.932, 114.475], ["M9", 379.932, 117.675], ["M9", 379.932, 120.875], ["M9", 379.932, 124.075], ["M9", 379.932, 127.275],
    ["M9", 369.932, 114.475], ["M9", 369.932, 117.675], ["M9", 369.932, 120.875], ["M9", 369.932, 124.075], ["M9", 369.932, 127.275]
]
sources.VDD = [
    ["M9", 73.265, 14.475], ["M9", 73.265, 17.675], ["M9", 73.265, 20.875], ["M9", 73.265, 24.075], ["M9", 73.265, 27.275],
    ["M9", 223.265, 14.475], ["M9", 223.265, 17.675], ["M9", 223.265, 20.875], ["M9", 223.265, 24.075], ["M9", 223.265, 27.275],
    ["M9", 373.265, 14.475], ["M9", 373.265, 17.675], ["M9", 373.265, 20.875], ["M9", 373.265, 24.075], ["M9", 373.265, 27.275],
    ["M9", 23.265, 64.475], ["M9", 23.265, 67.675], ["M9", 23.265, 70.875], ["M9", 23.265, 74.075], ["M9", 23.265, 77.275],
    ["M9", 173.265, 64.475], ["M9", 173.265, 67.675], ["M9", 173.265, 70.875], ["M9", 173.265, 74.075], ["M9", 173.265, 77.275],
    ["M9", 323.265, 64.475], ["M9", 323.265, 67.675], ["M9", 323.265, 70.875], ["M9", 323.265, 74.075], ["M9", 323.265, 77.275],
    ["M9", 473.265, 64.475], ["M9", 473.265, 67.675], ["M9", 473.265, 70.875], ["M9", 473.265, 74.075], ["M9", 473.265, 77.275],
    ["M9", 123.265, 114.475], ["M9", 123.265, 117.675], ["M9", 123.265, 120.875], ["M9", 123.265, 124.075], ["M9", 123.265, 127.275],
    ["M9", 273.265, 114.475], ["M9", 273.265, 117.675], ["M9", 273.265, 120.875], ["M9", 273.265, 124.075], ["M9", 273.265, 127.275],
    ["M9", 423.265, 114.475], ["M9", 423.265, 117.675], ["M9", 423.265, 120.875], ["M9", 423.265, 124.075], ["M9", 423.265, 127.275]
]
sources.VSS = [
    ["M9", 126.598, 14.475], ["M9", 126.598, 17.675], ["M9", 126.598, 20.875], ["M9", 126.598, 24.075], ["M9", 126.598, 27.275],
    ["M9", 116.598, 14.475], ["M9", 116.598, 17.675], ["M9", 116.598, 20.875], ["M9", 116.598, 24.075], ["M9", 116.598, 27.275],
    ["M9", 276.598, 14.475], ["M9", 276.598, 17.675], ["M9", 276.598, 20.875], ["M9", 276.598, 24.075], ["M9", 276.598, 27.275],
    ["M9", 266.598, 14.475], ["M9", 266.598, 17.675], ["M9", 266.598, 20.875], ["M9", 266.598, 24.075], ["M9", 266.598, 27.275],
    ["M9", 426.598, 14.475], ["M9", 426.598, 17.675], ["M9", 426.598, 20.875], ["M9", 426.598, 24.075], ["M9", 426.598, 27.275],
    ["M9", 416.598, 14.475], ["M9", 416.598, 17.675], ["M9", 416.598, 20.875], ["M9", 416.598, 24.075], ["M9", 416.598, 27.275],
    ["M9", 76.598, 64.475], ["M9", 76.598, 67.675], ["M9", 76.598, 70.875], ["M9", 76.598, 74.075], ["M9", 76.598, 77.275],
    ["M9", 66.598, 64.475], ["M9", 66.598, 67.675], ["M9", 66.598, 70.875], ["M9", 66.598, 74.075], ["M9", 66.598, 77.275],
    ["M9", 226.598, 64.475], ["M9", 226.598, 67.675], ["M9", 226.598, 70.875], ["M9", 226.598, 74.075], ["M9", 226.598, 77.275],
    ["M9", 216.598, 64.475], ["M9", 216.598, 67.675], ["M9", 216.598, 70.875], ["M9", 216.598, 74.075], ["M9", 216.598, 77.275],
    ["M9", 376.598, 64.475], ["M9", 376.598, 67.675], ["M9", 376.598, 70.875], ["M9", 376.598, 74.075], ["M9", 376.598, 77.275],
    ["M9", 366.598, 64.475], ["M9", 366.598, 67.675], ["M9", 366.598, 70.875], ["M9", 366.598, 74.075], ["M9", 366.598, 77.275],
    ["M9", 26.598, 114.475], ["M9", 26.598, 117.675], ["M9", 26.598, 120.875], ["M9", 26.598, 124.075], ["M9", 26.598, 127.275],
    ["M9", 16.598, 114.475], ["M9", 16.598, 117.675], ["M9", 16.598, 120.875], ["M9", 16.598, 124.075], ["M9", 16.598, 127.275],
    ["M9", 176.598, 114.475], ["M9", 176.598, 117.675], ["M9", 176.598, 120.875], ["M9", 176.598, 124.075], ["M9", 176.598, 127.275],
    ["M9", 166.598, 114.475], ["M9", 166.598, 117.675], ["M9", 166.598, 120.875], ["M9", 166.598, 124.075], ["M9", 166.598, 127.275],
    ["M9", 326.598, 114.475], ["M9", 326.598, 117.675], ["M9", 326.598, 120.875], ["M9", 326.598, 124.075], ["M9", 326.598, 127.275],
    ["M9", 316.598, 114.475], ["M9", 316.598, 117.675], ["M9", 316.598, 120.875], ["M9", 316.598, 124.075], ["M9", 316.598, 127.275],
    ["M9", 476.598, 114.475], ["M9", 476.598, 117.675], ["M9", 476.598, 120.875], ["M9", 476.598, 124.075], ["M9", 476.598, 127.275],
    ["M9", 466.598, 114.475], ["M9", 466.598, 117.675], ["M9", 466.598, 120.875], ["M9", 466.598, 124.075], ["M9", 466.598, 127.275]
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
from = ["u_apb_regs.launch_pwr_off", "u_apb_regs.launch_snoop_en", "u_apb_regs.launch_drain_limit", "u_apb_regs.launch_settle_count", "u_apb_regs.launch_err_inj", "u_apb_regs.launch_inj_go", "u_apb_regs.launch_mchk_clear"]
to = ["u_cfg_shadow.pwr_off", "u_cfg_shadow.snoop_en", "u_cfg_shadow.drain_limit", "u_cfg_shadow.settle_count", "u_cfg_shadow.inj_rail", "u_cfg_shadow.inj_presp", "u_cfg_shadow.inj_bit_a", "u_cfg_shadow.inj_en_a", "u_cfg_shadow.inj_bit_b", "u_cfg_shadow.inj_en_b", "u_cfg_shadow.inj_ctl", "u_cfg_shadow.inj_arm", "u_cfg_shadow.mchk_clear"]
reason = "the launch registers hold still while cfg_req is high; the shadows load only on the synchronized request, before cfg_ack returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_status.snap_mchk", "u_ring_status.snap_pwr_status", "u_ring_status.snap_ce_count", "u_ring_status.snap_timeout_count"]
to = ["u_apb_regs.mchk", "u_apb_regs.pwr_status", "u_apb_regs.ce_count", "u_apb_regs.timeout_count"]
reason = "the snapshot registers hold still while snap_req is high; the APB copies load only on the synchronized request, before snap_ack returns"

# HAND-OFF VIEWS
# The manifest in views/ is not compared, because it carries the commit and
# the checksums of the GDS, netlists and SPEF and so differs after every build.
[[rebuilt]]
committed = "views/snoop_ring_*.sdc"
built = "build/handoff/snoop_ring_*.sdc"

[[rebuilt]]
committed = "views/snoop_ring.upf"
built = "build/handoff/snoop_ring.upf"
