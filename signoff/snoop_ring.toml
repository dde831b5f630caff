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
macro_mw.ring_stop = 11.9
sources.VDD_RING = [
    ["M9", 27.124, 12.855], ["M9", 27.124, 16.055], ["M9", 27.124, 19.255], ["M9", 27.124, 22.455], ["M9", 27.124, 25.655],
    ["M9", 17.124, 12.855], ["M9", 17.124, 16.055], ["M9", 17.124, 19.255], ["M9", 17.124, 22.455], ["M9", 17.124, 25.655],
    ["M9", 177.124, 12.855], ["M9", 177.124, 16.055], ["M9", 177.124, 19.255], ["M9", 177.124, 22.455], ["M9", 177.124, 25.655],
    ["M9", 167.124, 12.855], ["M9", 167.124, 16.055], ["M9", 167.124, 19.255], ["M9", 167.124, 22.455], ["M9", 167.124, 25.655],
    ["M9", 327.124, 12.855], ["M9", 327.124, 16.055], ["M9", 327.124, 19.255], ["M9", 327.124, 22.455], ["M9", 327.124, 25.655],
    ["M9", 317.124, 12.855], ["M9", 317.124, 16.055], ["M9", 317.124, 19.255], ["M9", 317.124, 22.455], ["M9", 317.124, 25.655],
    ["M9", 477.124, 12.855], ["M9", 477.124, 16.055], ["M9", 477.124, 19.255], ["M9", 477.124, 22.455], ["M9", 477.124, 25.655],
    ["M9", 467.124, 12.855], ["M9", 467.124, 16.055], ["M9", 467.124, 19.255], ["M9", 467.124, 22.455], ["M9", 467.124, 25.655],
    ["M9", 127.124, 62.855], ["M9", 127.124, 66.055], ["M9", 127.124, 69.255], ["M9", 127.124, 72.455], ["M9", 127.124, 75.655],
    ["M9", 117.124, 62.855], ["M9", 117.124, 66.055], ["M9", 117.124, 69.255], ["M9", 117.124, 72.455], ["M9", 117.124, 75.655],
    ["M9", 277.124, 62.855], ["M9", 277.124, 66.055], ["M9", 277.124, 69.255], ["M9", 277.124, 72.455], ["M9", 277.124, 75.655],
    ["M9", 267.124, 62.855], ["M9", 267.124, 66.055], ["M9", 267.124, 69.255], ["M9", 267.124, 72.455], ["M9", 267.124, 75.655],
    ["M9", 427.124, 62.855], ["M9", 427.124, 66.055], ["M9", 427.124, 69.255], ["M9", 427.124, 72.455], ["M9", 427.124, 75.655],
    ["M9", 417.124, 62.855], ["M9", 417.124, 66.055], ["M9", 417.124, 69.255], ["M9", 417.124, 72.455], ["M9", 417.124, 75.655],
    ["M9", 77.124, 112.855], ["M9", 77.124, 116.055], ["M9", 77.124, 119.255], ["M9", 77.124, 122.455], ["M9", 77.124, 125.655],
    ["M9", 67.124, 112.855], ["M9", 67.124, 116.055], ["M9", 67.124, 119.255], ["M9", 67.124, 122.455], ["M9", 67.124, 125.655],
    ["M9", 227.124, 112.855], ["M9", 227.124, 116.055], ["M9", 227.124, 119.255], ["M9", 227.124, 122.455], ["M9", 227.124, 125.655],
    ["M9", 217.124, 112.855], ["M9", 217.124, 116.055], ["M9", 217.124, 119.255], ["M9", 217.124, 122.455], ["M9", 217.124, 125.655],
    ["M9", 377.124, 112.855], ["M9", 377.124, 116.055], ["M9", 377.124, 119.255], ["M9", 377.124, 122.455], ["M9", 377.124, 125.655],
    ["M9", 367.124, 112.855], ["M9", 367.124, 116.055], ["M9", 367.124, 119.255], ["M9", 367.124, 122.455], ["M9", 367.124, 125.655]
]
sources.VDD = [
    ["M9", 70.457, 12.855], ["M9", 70.457, 16.055], ["M9", 70.457, 19.255], ["M9", 70.457, 22.455], ["M9", 70.457, 25.655],
    ["M9", 220.457, 12.855], ["M9", 220.457, 16.055], ["M9", 220.457, 19.255], ["M9", 220.457, 22.455], ["M9", 220.457, 25.655],
    ["M9", 370.457, 12.855], ["M9", 370.457, 16.055], ["M9", 370.457, 19.255], ["M9", 370.457, 22.455], ["M9", 370.457, 25.655],
    ["M9", 20.457, 62.855], ["M9", 20.457, 66.055], ["M9", 20.457, 69.255], ["M9", 20.457, 72.455], ["M9", 20.457, 75.655],
    ["M9", 170.457, 62.855], ["M9", 170.457, 66.055], ["M9", 170.457, 69.255], ["M9", 170.457, 72.455], ["M9", 170.457, 75.655],
    ["M9", 320.457, 62.855], ["M9", 320.457, 66.055], ["M9", 320.457, 69.255], ["M9", 320.457, 72.455], ["M9", 320.457, 75.655],
    ["M9", 470.457, 62.855], ["M9", 470.457, 66.055], ["M9", 470.457, 69.255], ["M9", 470.457, 72.455], ["M9", 470.457, 75.655],
    ["M9", 120.457, 112.855], ["M9", 120.457, 116.055], ["M9", 120.457, 119.255], ["M9", 120.457, 122.455], ["M9", 120.457, 125.655],
    ["M9", 270.457, 112.855], ["M9", 270.457, 116.055], ["M9", 270.457, 119.255], ["M9", 270.457, 122.455], ["M9", 270.457, 125.655],
    ["M9", 420.457, 112.855], ["M9", 420.457, 116.055], ["M9", 420.457, 119.255], ["M9", 420.457, 122.455], ["M9", 420.457, 125.655]
]
sources.VSS = [
    ["M9", 123.790, 12.855], ["M9", 123.790, 16.055], ["M9", 123.790, 19.255], ["M9", 123.790, 22.455], ["M9", 123.790, 25.655],
    ["M9", 113.790, 12.855], ["M9", 113.790, 16.055], ["M9", 113.790, 19.255], ["M9", 113.790, 22.455], ["M9", 113.790, 25.655],
    ["M9", 273.790, 12.855], ["M9", 273.790, 16.055], ["M9", 273.790, 19.255], ["M9", 273.790, 22.455], ["M9", 273.790, 25.655],
    ["M9", 263.790, 12.855], ["M9", 263.790, 16.055], ["M9", 263.790, 19.255], ["M9", 263.790, 22.455], ["M9", 263.790, 25.655],
    ["M9", 423.790, 12.855], ["M9", 423.790, 16.055], ["M9", 423.790, 19.255], ["M9", 423.790, 22.455], ["M9", 423.790, 25.655],
    ["M9", 413.790, 12.855], ["M9", 413.790, 16.055], ["M9", 413.790, 19.255], ["M9", 413.790, 22.455], ["M9", 413.790, 25.655],
    ["M9", 73.790, 62.855], ["M9", 73.790, 66.055], ["M9", 73.790, 69.255], ["M9", 73.790, 72.455], ["M9", 73.790, 75.655],
    ["M9", 63.790, 62.855], ["M9", 63.790, 66.055], ["M9", 63.790, 69.255], ["M9", 63.790, 72.455], ["M9", 63.790, 75.655],
    ["M9", 223.790, 62.855], ["M9", 223.790, 66.055], ["M9", 223.790, 69.255], ["M9", 223.790, 72.455], ["M9", 223.790, 75.655],
    ["M9", 213.790, 62.855], ["M9", 213.790, 66.055], ["M9", 213.790, 69.255], ["M9", 213.790, 72.455], ["M9", 213.790, 75.655],
    ["M9", 373.790, 62.855], ["M9", 373.790, 66.055], ["M9", 373.790, 69.255], ["M9", 373.790, 72.455], ["M9", 373.790, 75.655],
    ["M9", 363.790, 62.855], ["M9", 363.790, 66.055], ["M9", 363.790, 69.255], ["M9", 363.790, 72.455], ["M9", 363.790, 75.655],
    ["M9", 23.790, 112.855], ["M9", 23.790, 116.055], ["M9", 23.790, 119.255], ["M9", 23.790, 122.455], ["M9", 23.790, 125.655],
    ["M9", 13.790, 112.855], ["M9", 13.790, 116.055], ["M9", 13.790, 119.255], ["M9", 13.790, 122.455], ["M9", 13.790, 125.655],
    ["M9", 173.790, 112.855], ["M9", 173.790, 116.055], ["M9", 173.790, 119.255], ["M9", 173.790, 122.455], ["M9", 173.790, 125.655],
    ["M9", 163.790, 112.855], ["M9", 163.790, 116.055], ["M9", 163.790, 119.255], ["M9", 163.790, 122.455], ["M9", 163.790, 125.655],
    ["M9", 323.790, 112.855], ["M9", 323.790, 116.055], ["M9", 323.790, 119.255], ["M9", 323.790, 122.455], ["M9", 323.790, 125.655],
    ["M9", 313.790, 112.855], ["M9", 313.790, 116.055], ["M9", 313.790, 119.255], ["M9", 313.790, 122.455], ["M9", 313.790, 125.655],
    ["M9", 473.790, 112.855], ["M9", 473.790, 116.055], ["M9", 473.790, 119.255], ["M9", 473.790, 122.455], ["M9", 473.790, 125.655],
    ["M9", 463.790, 112.855], ["M9", 463.790, 116.055], ["M9", 463.790, 119.255], ["M9", 463.790, 122.455], ["M9", 463.790, 125.655]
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
