# laypnr settings for the flat timing of flow/common/flat_timing.tcl
#
# laypnr times the inputs of a gate that carry one signal as switching
# together (report_dcalc: "inputs that switch together"), OpenSTA, and so
# sign-off, one by one. In the row-end partitions the tied outer link inputs
# feed several inputs of the cancellation gates, which laypnr then read 99 ps
# slower than OpenSTA on the same files.
set_joint_inputs 0
