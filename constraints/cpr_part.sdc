# Carrier partition (cpr_part) constraints, in ps and fF

# The mode files set ::sdc_mode to func or shift and source this file. Read
# alone, as the flow reads it, the file gives the functional clock with the
# scan pins left free, so that repair also sees the shift paths. The mode
# view is func without the port drivers and loads, for the timing views.
set constraint_mode flow
if {[info exists ::sdc_mode]} {
  set constraint_mode $::sdc_mode
  unset ::sdc_mode
}

# Clock
source [file join [file dirname [info script]] clk_period.sdc]
if {$constraint_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period $clk_functional_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan straps
if {$constraint_mode in {func view}} {
  # Functional mode holds the chains and the clock-gate test enables off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode leaves the test mode off
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$constraint_mode eq "shift"} {
  # Shift mode selects the scan inputs and holds every clock gate open
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode keeps the test mode on
  set_case_analysis 1 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files come with a typical view only, so their cells take 10%
set register_files [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late 1.10 $register_files

# Port drive and load
if {$constraint_mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# Every data port has 30% of the period outside the partition. Each one is
# registered on one side of the boundary, in the partition or in the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.3 * $clk_period}]

set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
