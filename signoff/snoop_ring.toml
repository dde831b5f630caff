include = "signoff/snoop_ring.limits.toml"
design = "design.json"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops in layout and are stitched into chains 32 and 33"

# CROSSINGS
# The regulator's answer and both resets are named here. The APB-to-clk
# handshake and the status snapshot are added from the first crossings report
# of the top's netlist.
[[crossing]]
scheme = "synchroniser"
from = ["pwr_ring_good"]
reason = "the regulator drives it at any time; two flops take it into the clk domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"
