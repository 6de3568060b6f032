# Setup repair after global placement

# Long wires of the top, such as the resets, scan enable and the slice
# exchange into the estimator, get buffers from repair_design for slew and
# length only. One pass of setup repair here lets the floorplan be judged on
# timing before the clock tree is built. The top's cells fill a small share
# of the die, so area is cheap against period.
estimate_parasitics -placement
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_wns
report_tns
