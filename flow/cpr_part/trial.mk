# Metal-only trial (scratch, never released): the inverter pair of spare
# group 11 ahead of the enable of the tap switch's clock gate, which is
# logically neutral
METAL_ECO_INVERTER_PAIRS = spare_11_inv0 spare_11_inv1 u_taps.u_switch_gate.u_icg/ENA
