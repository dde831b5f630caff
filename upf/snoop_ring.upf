upf_version 2.1

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_RING
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_RING
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_RING -ports VDD_RING
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_RING -function {power VDD_RING} -function {ground VSS}

# POWER DOMAINS
# VDD_RING is switched by the package regulator under pwr_ring_req, so the
# die has no switch cell.
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_RING -supply {primary SS_RING} \
    -elements {u_stop0 u_stop1 u_stop2 u_stop3 u_stop4 u_stop5 u_stop6 u_stop7}

# POWER STATES
add_power_state SS_TOP \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_RING \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# ISOLATION
# The clamps already stand in the RTL as iso_clamp and iso_clamp_high
# instances in PD_TOP, driven by iso_enable, so these strategies describe
# them and no further cell is to be inserted. Ring hops run from one stop
# to the next on the same supply and are left without isolation.
set_isolation iso_ring_idle -domain PD_RING \
    -elements {u_stop0/sts_idle u_stop1/sts_idle u_stop2/sts_idle u_stop3/sts_idle
               u_stop4/sts_idle u_stop5/sts_idle u_stop6/sts_idle u_stop7/sts_idle} \
    -isolation_supply SS_TOP \
    -clamp_value 1 \
    -isolation_signal iso_enable -isolation_sense high \
    -location parent

set_isolation iso_ring_outputs -domain PD_RING \
    -applies_to outputs \
    -diff_supply_only TRUE \
    -isolation_supply SS_TOP \
    -clamp_value 0 \
    -isolation_signal iso_enable -isolation_sense high \
    -location parent

# RETENTION
# The stops are reset by stop_rst on every return of VDD_RING, and their
# configuration is held in PD_TOP.
set_retention ret_ring_none -domain PD_RING -no_retention
