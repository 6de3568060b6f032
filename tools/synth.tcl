# Synthesis of one level for layout and the equivalence check (gatesyn script)

set output $::env(SYNTH_OUTPUT_DIR)
set top $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

# Libraries: slow corner, main flavor first, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)
read_lef {*}$::env(SYNTH_LEF_FILES)

# Registers pair by name and polarity with the source, so that the sign-off
# RTL check and the equivalence check can follow every one of them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A level whose floorplan finds cells by module (SYNTH_HIERARCHICAL = 1)
# keeps each module's path in the names of its cells. The logic is still
# optimized across the module borders, and the netlist is written flat.
set keep_paths [expr {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL) eq "1"}]
if {$keep_paths} {
  set_keep_hierarchy -all -across
}

# Sources and constraints
set parameters {}
foreach {name value} $::env(VERILOG_TOP_PARAMS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $top {*}$parameters {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# The leakier flavor counts as this share larger, which keeps the fast cells
# to the paths that need them
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -stages $output/stages

report_results > $output/results.txt
report_estimate > $output/estimate.txt
report_cell_usage > $output/cells.txt
write_register_record $output/registers.tsv
if {$keep_paths} {
  write_netlist -flat -paths $output/$top.v
} else {
  write_netlist $output/$top.v
}

# Summary
set cells 0
set flops 0
set fast 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFF* $master]} { incr flops }
  if {[string match *_SL $master]} { incr fast }
}
set summary [open $output/summary.txt w]
puts $summary [format "%-24s %s" level $top]
puts $summary [format "%-24s %s" parameters [expr {$::env(VERILOG_TOP_PARAMS) eq "" ? "default" : $::env(VERILOG_TOP_PARAMS)}]]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %d" flops $flops]
puts $summary [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %.1f" macro_liberty_area_um2 $macro_area]
puts $summary [format "%-24s %.1f" slvt_share_pct [expr {100.0 * $fast / $cells}]]
close $summary
