# Stoat-AMO top-level constraints

# Pick the mode and the fabric period
# STOAT_MODE is func, shift, or flow (func clocks with the test pins left free,
# so that layout repairs hold on the scan paths too). CLOCK_PERIOD_PS moves the
# fabric clock alone: 1071.8 ps in the base, 1022.5 ps in the 978 MHz revision.
set mode func
if {[info exists ::env(STOAT_MODE)]} {
  set mode $::env(STOAT_MODE)
}
set fabric_period 1071.8
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set fabric_period $::env(CLOCK_PERIOD_PS)
}
set driving_cell BUFx2_ASAP7_75t_R
if {[info exists ::env(STOAT_DRIVING_CELL)]} {
  set driving_cell $::env(STOAT_DRIVING_CELL)
}

# ---- clk: fabric clock ----------------------------------------------------

# Create the clock for the mode
# Setup uncertainty is 3% of the period, rounded up to 0.1 ps (32.2 ps).
if {$mode eq "shift"} {
  set clk_period 10000.0
  set clk_setup_uncertainty 300.0
} else {
  set clk_period $fabric_period
  set clk_setup_uncertainty [expr {ceil(0.3 * $fabric_period) / 10.0}]
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ---- ref_clk: watchdog reference --------------------------------------------

# Create the 100 MHz reference clock
create_clock -name ref_clk -period 10000.0 [get_ports ref_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ref_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ref_clk]

# ---- on-chip variation ----------------------------------------------------

# Derate cells and nets by 5% early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ---- test pins ------------------------------------------------------------

# Hold scan off in functional mode
# Case analysis: the functional mode has scan_en = 0 and test_mode = 0.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Hold scan on in shift mode
# Case analysis: scan shift has scan_en = 1 and test_mode = 1, which also
# bypasses the reset synchronisers.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ---- drivers and loads ----------------------------------------------------

# Drive every input, clocks too, and load every output
if {$driving_cell ne ""} {
  set_driving_cell -lib_cell $driving_cell -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ---- port budgets ---------------------------------------------------------

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set reference [at_mean_arrival ref_clk]

# Group the ports by interface
set mesh_request_in   [get_ports {mreq0_valid mreq0_flit[*] mreq1_valid mreq1_flit[*]}]
set mesh_request_out  [get_ports {mreq0_credit mreq1_credit}]
set mesh_response_in  [get_ports {mrsp0_credit mrsp1_credit}]
set mesh_response_out [get_ports {mrsp0_valid mrsp0_flit[*] mrsp1_valid mrsp1_flit[*]}]
set llc_request_in    [get_ports {llcq0_credit llcq1_credit}]
set llc_request_out   [get_ports {llcq0_valid llcq0_flit[*] llcq1_valid llcq1_flit[*]}]
set llc_response_in   [get_ports {llcr0_valid llcr0_tag[*] llcr0_flit[*] llcr1_valid llcr1_tag[*] llcr1_flit[*]}]
set llc_response_out  [get_ports {llcr0_credit llcr1_credit}]
set test_in [get_ports {test_mode scan_en}]
set test_out {}

# Split the scan ports by clock: chain 23 holds the ref_clk logic
for {set chain 0} {$chain < 23} {incr chain} {
  lappend test_in [get_ports "scan_in\[$chain\]"]
  lappend test_out [get_ports "scan_out\[$chain\]"]
}
set reference_test_in [get_ports {scan_in[23]}]
set reference_test_out [get_ports {scan_out[23]}]

# Set the functional budgets of the specification
if {$mode ne "shift"} {
  set_input_delay  {*}$fabric -max 460.0 [concat $mesh_request_in $test_in]
  set_output_delay {*}$fabric -max 460.0 [concat $mesh_request_out $test_out]
  set_input_delay  {*}$fabric -max 410.0 $mesh_response_in
  set_output_delay {*}$fabric -max 410.0 $mesh_response_out
  set_input_delay  {*}$fabric -max 510.0 [concat $llc_request_in $llc_response_in]
  set_output_delay {*}$fabric -max 510.0 [concat $llc_request_out $llc_response_out]
  set_input_delay  {*}$reference -max 460.0 $reference_test_in
  set_output_delay {*}$reference -max 460.0 $reference_test_out
}

# Set the shift budget on every timed port
if {$mode eq "shift"} {
  set fabric_in [concat $mesh_request_in $mesh_response_in $llc_request_in $llc_response_in $test_in]
  set fabric_out [concat $mesh_request_out $mesh_response_out $llc_request_out $llc_response_out $test_out]
  set_input_delay  {*}$fabric -max 3000.0 $fabric_in
  set_output_delay {*}$fabric -max 3000.0 $fabric_out
  set_input_delay  {*}$reference -max 3000.0 $reference_test_in
  set_output_delay {*}$reference -max 3000.0 $reference_test_out
}

# Let data change from the clock edge on, in every mode
set all_fabric_in [concat $mesh_request_in $mesh_response_in $llc_request_in $llc_response_in $test_in]
set all_fabric_out [concat $mesh_request_out $mesh_response_out $llc_request_out $llc_response_out $test_out]
set_input_delay  {*}$fabric -min 0.0 $all_fabric_in
set_output_delay {*}$fabric -min 0.0 $all_fabric_out
set_input_delay  {*}$reference -min 0.0 $reference_test_in
set_output_delay {*}$reference -min 0.0 $reference_test_out

# ---- crossings ------------------------------------------------------------

# Bound the tick toggle into its synchroniser
# The only path from ref_clk to clk is u_tick's toggle flop into the first
# stage of u_tick.u_sync. Bound it to one fabric period so that the toggle
# settles within one clk cycle, and drop its hold check, which has no meaning
# between asynchronous clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]

# Bound the asynchronous reset
# rst_n asserts asynchronously: in func it reaches only the clear pins of the
# two reset synchronisers, and in shift test_mode passes it to every register.
# Bound it to one clk period and drop its hold and removal checks.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
