# laypnr settings for the timing views of flow/common/write_views.tcl
#
# laypnr times the inputs of a gate that carry one signal as switching
# together, OpenSTA, and so sign-off, one by one. In the partition the
# inverted output valid feeds two inputs of the AO32 ahead of the residual's
# top bit of each lane (out_data[5], [11], [21], [27]), and its SS view read
# those outputs 12 ps later than sign-off.
set_joint_inputs 0
