# Setup and hold repair on the global routes, then the route report

estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(PROJECT_ROOT)/flow/common/route_report.tcl
