# Partition abstract: LEF and the timing view of one corner
#
# Run once a corner, each in a session of its own. With two corners loaded,
# the fast view takes the slow clock-to-output and hides hold misses at the
# top.

set part_name cpr_part
set corner $::env(PART_CORNER)
set out_dir $::env(PART_ABSTRACT_DIR)
file mkdir $out_dir

foreach lib_file $::env(PART_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(PART_DB)

# Once the tree is built, its delay belongs in the view
set clock_loads [get_pins -quiet -filter "direction == input" \
  -of_objects [get_nets -of_objects [get_ports clk]]]
set ::clock_tree_built 0
foreach pin $clock_loads {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set ::clock_tree_built 1
  }
}

# The view mode of the constraints has no port drivers. A driver on the clock
# port would be counted into every arc of the view.
set ::sdc_mode view
read_sdc $::env(PART_SDC)
set written_sdc $out_dir/${part_name}_$corner.sdc
write_sdc $written_sdc
set sdc_channel [open $written_sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {[regexp -line {^\s*set_driving_cell.*$} $sdc_text line]} {
  utl::error FLW 801 "The view constraints still drive a port: $line"
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
  read_spef $::env(PART_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${part_name}_$corner $out_dir/${part_name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $out_dir/$part_name.lef
utl::info FLW 802 "Wrote the $corner view and the LEF of $part_name (clock tree [expr {$::clock_tree_built ? "built" : "ideal"}])."
