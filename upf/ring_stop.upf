upf_version 2.1

# SUPPLY PORTS AND NETS
create_supply_port VDD_RING
create_supply_port VSS

create_supply_net VDD_RING
create_supply_net VSS

connect_supply_net VDD_RING -ports VDD_RING
connect_supply_net VSS -ports VSS

create_supply_set SS_RING -function {power VDD_RING} -function {ground VSS}

# POWER DOMAIN
# The whole tile is one domain. Isolation of its outputs stands in the top,
# which owns the switched supply and its enable.
create_power_domain PD_RING -include_scope -supply {primary SS_RING}

# POWER STATES
add_power_state SS_RING \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# RETENTION
# stop_rst resets the tile on every return of VDD_RING.
set_retention ret_ring_none -domain PD_RING -no_retention
