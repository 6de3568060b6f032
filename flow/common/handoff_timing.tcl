# Worst slack through each port, on a level's timing view or on sign-off's own layout

proc read_parasitics {spef} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

set path_delay $::env(CHECK_PATH_DELAY)
set out [open $::env(CHECK_OUT) w]

if {$::env(CHECK_SIDE) eq "signoff"} {
  # Sign-off's settings for this mode and corner, taken from its own timing
  # script without running the rest of it
  set settings [interp create -safe]
  set script [open $::env(CHECK_SIGNOFF_SCRIPT)]
  foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root) } $line]} {
      $settings eval [string map {::so:: {}} $line]
    }
  }
  close $script
  foreach name {odb libs spef sdc vars root} {
    if {![$settings eval [list info exists $name]]} {
      error "sign-off's timing script $::env(CHECK_SIGNOFF_SCRIPT) sets no $name"
    }
    set signoff($name) [$settings eval [list set $name]]
  }
  if {$signoff(spef) eq ""} {
    error "sign-off timed this corner without parasitics"
  }

  suppress_message STA 1212
  foreach lib_file $signoff(libs) {
    read_liberty $lib_file
  }
  read_db $signoff(odb)
  read_parasitics $signoff(spef)

  # Constraints from the project's root with sign-off's variables
  set ::clock_tree_built 1
  dict for {name value} $signoff(vars) {
    set ::$name $value
    set ::env($name) $value
  }
  set work [pwd]
  cd $signoff(root)
  foreach sdc_file $signoff(sdc) {
    source $sdc_file
  }
  cd $work
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The constraints ask for clock arrivals before the port loads are timed,
  # and the timer keeps the net models it made then. Reading the parasitics
  # again, as sign-off does, times the port nets with their loads.
  read_parasitics $signoff(spef)

  # The reference register of each clock's port budgets and its clock
  # arrival in this analysis (late for setup, early for hold)
  write_sdc -no_timestamp -digits 6 effective.sdc
  set sdc_channel [open effective.sdc]
  set references {}
  foreach line [split [read $sdc_channel] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} $line -> _ clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $sdc_channel
  foreach clock [dict keys $references] {
    if {[dict size [dict get $references $clock]] != 1} {
      error "the port budgets of $clock count from [dict size [dict get $references $clock]] reference pins"
    }
    set pin [lindex [dict keys [dict get $references $clock]] 0]
    sta::redirect_string_begin
    report_arrival -digits 4 [get_pins $pin]
    set arrivals [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
      error "no rising arrival of $clock at the reference $pin: $arrivals"
    }
    set arrival [expr {$path_delay eq "max" ? $late : $early}]
    puts $out "reference\t$clock\t$pin\t$arrival"
  }
} else {
  foreach lib_file $::env(CHECK_CELL_LIBS) {
    read_liberty $lib_file
  }
  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)

  # Clocks, straps, drive, load and the outside budgets. The view's arcs
  # already hold the block's tree and its on-chip variation, so no derate
  # is set here.
  source $::env(CHECK_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  check_setup -verbose -unconstrained_endpoints
}

# One line a port: direction, check, worst slack in ps and the far end
foreach port [get_ports $::env(CHECK_PORTS)] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst none
  set far_end ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set ends [list [get_property $path startpoint] [get_property $path endpoint]]
      set far_end [get_full_name [lindex $ends [expr {$direction eq "input"}]]]
    }
  }
  puts $out "port\t$name\t$direction\t$path_delay\t$worst\t$far_end"
}
close $out

report_checks -path_delay $path_delay -group_path_count 3 -format full_clock_expanded -digits 2
