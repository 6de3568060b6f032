# Wire and via parasitics of the flow's estimates, in kohm and fF per um

# Routing layers. Each layer's capacitance is fitted to sign-off's extraction
# of the routed partition and top, and its resistance is that of the
# extraction rules at minimum width, which the same fit reproduces.
set_layer_rc -layer M2 -resistance 2.9720E-02 -capacitance 1.5163E-01
set_layer_rc -layer M3 -resistance 3.1289E-02 -capacitance 1.3325E-01
set_layer_rc -layer M4 -resistance 1.8030E-02 -capacitance 1.2840E-01
set_layer_rc -layer M5 -resistance 1.8988E-02 -capacitance 1.6429E-01
set_layer_rc -layer M6 -resistance 1.1877E-02 -capacitance 1.4240E-01
set_layer_rc -layer M7 -resistance 1.2506E-02 -capacitance 1.7230E-01

# No signal or clock wire is routed on M1, so it takes M2's capacitance
set_layer_rc -layer M1 -resistance 3.1287E-02 -capacitance 1.5163E-01

# Wires before global routing, the mean over the routed layers
set_wire_rc -signal -resistance 2.1531E-02 -capacitance 1.4254E-01
set_wire_rc -clock -resistance 1.8405E-02 -capacitance 1.4830E-01

# Vias, a cut each, as sign-off sets them before it extracts. The flow's
# own extraction takes its via resistance from these lines too.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.2E-03
set_layer_rc -via V7 -resistance 8.2E-03
set_layer_rc -via V8 -resistance 6.3E-03
set_layer_rc -via V9 -resistance 6.3E-03
