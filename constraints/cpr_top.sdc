# Tracker top (cpr_top) constraints, in ps and fF

# The mode files set ::sdc_mode to func or shift and source this file. Read
# alone, as the flow reads it, the file gives the functional clocks with the
# scan pins left free, so that repair also sees the shift paths. The mode
# view is func without the port drivers and loads, for the timing views.
set constraint_mode flow
if {[info exists ::sdc_mode]} {
  set constraint_mode $::sdc_mode
  unset ::sdc_mode
}

# Main clock
source [file join [file dirname [info script]] clk_period.sdc]
if {$constraint_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period $clk_functional_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock, asynchronous to clk in every mode
set rp_clk_period 10000.0
create_clock -name rp_clk -period $rp_clk_period [get_ports rp_clk]
set_clock_uncertainty -setup 27 [get_clocks rp_clk]
set_clock_uncertainty -hold 8 [get_clocks rp_clk]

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

# The two memories come with a typical view only, so their cells take 10%
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Port drive and load
if {$constraint_mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set rp_clk_outside [at_mean_arrival rp_clk]

# Outside share of each clk interface. In shift every port has half of its
# clock's period outside.
set half_clk [expr {0.5 * $clk_period}]
set half_rp_clk [expr {0.5 * $rp_clk_period}]
if {$constraint_mode eq "shift"} {
  set equalizer_budget $half_clk
  set demapper_budget $half_clk
  set exchange_budget $half_clk
} else {
  set equalizer_budget 400.0
  set demapper_budget 360.0
  set exchange_budget 578.0
}

# The flow closes the slice exchange 10 ps inside its budget. At 800 ps its
# inputs keep 195 ps for the wire, the hold buffers and the clock's OCV, and
# the layout tool's timer takes another register for the mean arrival than
# sign-off's (4 ps) and reads these paths up to 13 ps better.
if {$constraint_mode eq "flow"} {
  set exchange_budget [expr {$exchange_budget + 10.0}]
}

# Equalizer, north edge
set equalizer_ports [get_ports {eq_valid eq_pilot eq_data[*]}]
set_input_delay {*}$clk_outside -max $equalizer_budget $equalizer_ports
set_input_delay {*}$clk_outside -min 0 $equalizer_ports

# Demapper, south edge
set demapper_ports [get_ports {dm_valid dm_data[*]}]
set_output_delay {*}$clk_outside -max $demapper_budget $demapper_ports
set_output_delay {*}$clk_outside -min 0 $demapper_ports

# Slice exchange, west edge. The far block is unregistered at its port.
set_input_delay {*}$clk_outside -max $exchange_budget [get_ports {slx_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {slx_in[*]}]
set_output_delay {*}$clk_outside -max $exchange_budget [get_ports {slx_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {slx_out[*]}]

# Register port, east edge, on rp_clk
set request_ports [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set answer_ports [get_ports {rp_ack rp_rdata[*]}]
set_input_delay {*}$rp_clk_outside -max $half_rp_clk $request_ports
set_input_delay {*}$rp_clk_outside -min 0 $request_ports
set_output_delay {*}$rp_clk_outside -max $half_rp_clk $answer_ports
set_output_delay {*}$rp_clk_outside -min 0 $answer_ports

# Scan, east edge. Chains 0 to 34 run on clk and chain 35 on rp_clk. scan_en
# is timed on clk, and its paths to the rp_clk chain fall under the crossing
# bound below.
set clk_scan_inputs [get_ports {scan_mode scan_in[34:0]}]
set clk_scan_outputs [get_ports {scan_out[34:0]}]
set_input_delay {*}$clk_outside -max $half_clk $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $half_clk $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# scan_en is held by case analysis in both sign-off modes. The flow alone
# times it, with the whole period inside, so that repair builds its buffer
# tree for slew and load without chasing a functional-rate budget that no
# mode asks for.
if {$constraint_mode eq "flow"} {
  set scan_enable_budget 0.0
} else {
  set scan_enable_budget $half_clk
}
set_input_delay {*}$clk_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

set_input_delay {*}$rp_clk_outside -max $half_rp_clk [get_ports {scan_in[35]}]
set_input_delay {*}$rp_clk_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$rp_clk_outside -max $half_rp_clk [get_ports {scan_out[35]}]
set_output_delay {*}$rp_clk_outside -min 0 [get_ports {scan_out[35]}]

# The scan ports carry no data in functional mode, so their setup is timed
# in shift mode, where the chains run, and their hold in both. The testbench
# drives scan_in at random in every functional run to show it on the
# netlists. The flow's mode leaves them out too: at the functional period
# the paths from the western partitions missed by some 30 ps, and repair
# spent SLVT cells across the top on them.
if {$constraint_mode in {func view flow}} {
  # scan_en holds every scan flop on its functional input, so no register takes scan_in
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # The tester reads scan_out in shift mode alone
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Asynchronous resets and the register-port crossings are bounded to one
# period of the main clock. A held command or read word then settles well
# before the synchronized request or acknowledge that qualifies it is seen.
set crossing_bound $clk_functional_period

# Each reset reaches only its synchronizers, one on each clock that it resets,
# which assert asynchronously and release on their own clock
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n rp_rst_n}]
# A release near a clock edge can only upset the first stage, and the second
# stage resolves it, so removal is not checked
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# The request and its held command cross from rp_clk behind a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
# The acknowledge and the held read data cross back the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
# The clocks are asynchronous, so neither direction has a hold relation
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
