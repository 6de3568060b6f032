# Partition clock pins brought up to the top's registers
#
# The tree builder balances the partitions by the insertion delay of their
# views, but it adds no delay to a branch, and its result varies by some
# 30 ps from one build to the next. A partition whose registers come more
# than half a buffer ahead of the mean of the top's own registers gets
# buffers ahead of its clock pin until the next one would overshoot. The
# arrivals are late ones at the slow corner, as is the view's
# max_clock_tree_path.

set part_master cpr_part
set delay_master_name BUFx2_ASAP7_75t_L

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Partition insertion delay from its slow view, at the sharpest clock edge
set view_file [open $::env(PART_ABSTRACT_DIR)/${part_master}_SS.lib]
set view_text [read $view_file]
close $view_file
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"} $view_text -> view_values]} {
  utl::error FLW 771 "The slow view of $part_master has no max_clock_tree_path."
}
set part_insertion [lindex [split $view_values ,] 0]

# Mean late arrival at the top's own registers on clk
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend register_arrivals [late_arrival $pin]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $delay_master_name]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  set part_name [$inst getName]
  set clock_iterm [$inst findITerm clk]
  set box [$clock_iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {[[$inst getBBox] yMax] + 2 * $dbu}]
  set target [expr {$register_mean - $part_insertion}]
  set start [late_arrival $part_name/clk]

  # One buffer at a time at the head of the chain. A buffer with its wire
  # adds some 33 ps at SS, and each one's delay stands for the next.
  set length 0
  set arrival $start
  set step 33.0
  while {$arrival + $step / 2 < $target && $length < 8} {
    set head $clock_iterm
    if {$length > 0} {
      set head [[$block findInst ${part_name}_clock_delay_[expr {$length - 1}]] findITerm A]
    }
    set feed [$head getNet]
    set buffer [odb::dbInst_create $block $delay_master ${part_name}_clock_delay_$length]
    set net [odb::dbNet_create $block ${part_name}_clock_delayed_$length]
    $net setSigType CLOCK
    $buffer setLocation $pin_x [expr {$pin_y + $length * 270}]
    $buffer setPlacementStatus PLACED
    $head disconnect
    $head connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    incr length
    incr added
    estimate_parasitics -placement
    set last $arrival
    set arrival [late_arrival $part_name/clk]
    set step [expr {$arrival - $last}]
  }
  utl::info FLW 772 [format "%s clock pin at %.1f ps, %.1f with %d buffers, aim %.1f (top registers %.1f, partition's own %.1f)" \
    $part_name $start $arrival $length $target $register_mean $part_insertion]
}
global_connect
utl::info FLW 773 "$added buffers delay the partitions' clock pins."
