# After global placement: spare cells, then the scan chains, which take in
# the spare flops by location like any other

source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_chains.tcl
