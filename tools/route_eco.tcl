# laypnr's timing repair on the routed top, on extracted parasitics, before
# filling (the top's POST_DETAIL_ROUTE_TCL)
#
# The top's scan port paths to the western partitions cross the die and end
# within a few ps of the period after detailed routing, either way, and the
# partitions' clock arrivals move by some 20 ps from the tree's estimates to
# the routed wires. This round repairs setup and hold on the routed database
# at both corners and routes the changed nets again.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
