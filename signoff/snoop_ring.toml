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
# Each bump feeds the M9 straps of its net under its 16 um pad, as the
# floorplan stage lists them in power_sources.toml. Each stop draws the power
# that the tile's own sign-off measured in the same workload, since its
# timing view carries none.
[power]
macro_mw.ring_stop = 11.9
sources.VDD_RING = [
    ["M9", 27.257, 19.255], ["M9", 17.257, 19.255], ["M9", 177.257, 19.255], ["M9", 167.257, 19.255],
    ["M9", 327.257, 19.255], ["M9", 317.257, 19.255], ["M9", 477.257, 19.255], ["M9", 467.257, 19.255],
    ["M9", 127.257, 69.255], ["M9", 117.257, 69.255], ["M9", 277.257, 69.255], ["M9", 267.257, 69.255],
    ["M9", 427.257, 69.255], ["M9", 417.257, 69.255], ["M9", 77.257, 119.255], ["M9", 67.257, 119.255],
    ["M9", 227.257, 119.255], ["M9", 217.257, 119.255], ["M9", 377.257, 119.255], ["M9", 367.257, 119.255]
]
sources.VDD = [
    ["M9", 70.457, 19.255], ["M9", 220.457, 19.255], ["M9", 370.457, 19.255], ["M9", 20.457, 69.255],
    ["M9", 170.457, 69.255], ["M9", 320.457, 69.255], ["M9", 470.457, 69.255], ["M9", 120.457, 119.255],
    ["M9", 270.457, 119.255], ["M9", 420.457, 119.255]
]
sources.VSS = [
    ["M9", 123.657, 19.255], ["M9", 113.657, 19.255], ["M9", 273.657, 19.255], ["M9", 263.657, 19.255],
    ["M9", 423.657, 19.255], ["M9", 413.657, 19.255], ["M9", 73.657, 69.255], ["M9", 63.657, 69.255],
    ["M9", 223.657, 69.255], ["M9", 213.657, 69.255], ["M9", 373.657, 69.255], ["M9", 363.657, 69.255],
    ["M9", 23.657, 119.255], ["M9", 13.657, 119.255], ["M9", 173.657, 119.255], ["M9", 163.657, 119.255],
    ["M9", 323.657, 119.255], ["M9", 313.657, 119.255], ["M9", 473.657, 119.255], ["M9", 463.657, 119.255]
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops in layout and are stitched into chains 32 and 33"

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
