# Port slacks of a level's timing view, timed as a chip would time the block

foreach lib_file $::env(CHECK_CELL_LIBS) {
  read_liberty $lib_file
}
read_liberty $::env(CHECK_LIBERTY)
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_TOP)

# Clocks, straps, drive, load and the outside budgets
source $::env(CHECK_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The view's arcs already hold the block's tree and its on-chip variation,
# so no derate is set here
check_setup -verbose -unconstrained_endpoints

# One line a port: direction, check and the worst slack in ps
set path_delay $::env(CHECK_PATH_DELAY)
set out [open $::env(CHECK_OUT) w]
foreach port [get_ports $::env(CHECK_PORTS)] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst none
  }
  puts $out "$name\t$direction\t$path_delay\t$worst"
}
close $out

report_checks -path_delay $path_delay -group_path_count 3 -format full_clock_expanded -digits 2
