# Metal-only trial (scratch, never released): the inverter pair of spare
# group 06 ahead of the enable of the configuration registers' clock gate,
# which is logically neutral
METAL_ECO_INVERTER_PAIRS = spare_06_inv0 spare_06_inv1 u_port_core.u_gate_control.u_icg/ENA
