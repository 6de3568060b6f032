# Constraints of one mode as the routed level reads them, for hand-off

foreach lib_file $::env(VIEW_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# The port delays count from the built tree's mean arrival, which the
# written file keeps as reference pins
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again
read_spef $::env(VIEW_SPEF)
write_sdc $::env(VIEW_OUT)
utl::info FLW 805 "Wrote the constraints of [file tail $::env(VIEW_MODE_SDC)] for hand-off."
