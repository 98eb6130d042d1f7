# Fetch-op partition constraints

# Pick the mode and the fabric period
# STOAT_MODE is func, shift, or flow (func clocks with the test pins left free).
# CLOCK_PERIOD_PS moves the fabric clock alone: 1071.8 ps in the base.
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

# ---- on-chip variation ----------------------------------------------------

# Derate cells and nets by 5% early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since they have only a typical view
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ---- test pins ------------------------------------------------------------

# Hold scan off in functional mode
# Case analysis: the functional mode has scan_en = 0 and test_mode = 0.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Hold scan on in shift mode
# Case analysis: scan shift has scan_en = 1 and test_mode = 1.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ---- drivers and loads ----------------------------------------------------

# Drive every input, the clock too, and load every output
if {$driving_cell ne ""} {
  set_driving_cell -lib_cell $driving_cell -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ---- port budgets ---------------------------------------------------------

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

# List the functional budgets by interface, in ps outside the partition
# The derivation stands in signoff/amo_fop.toml. In shift every port gets
# the top's 3 ns plus the widest wire, 3.2 ns.
set input_budget {
  lin0_valid 540.0
  lin0_flit* 540.0
  lin1_valid 540.0
  lin1_flit* 540.0
  rsp0_credit 350.0
  rsp1_credit 350.0
  llcq0_credit 550.0
  llcq1_credit 550.0
  llcr0_valid 550.0
  llcr0_tag*  550.0
  llcr0_flit* 550.0
  llcr1_valid 550.0
  llcr1_tag*  550.0
  llcr1_flit* 550.0
  rst_n      350.0
  test_mode  600.0
  scan_en    600.0
  scan_in*   600.0
}
set output_budget {
  lin0_credit 300.0
  lin1_credit 300.0
  lrel0_*    250.0
  lrel1_*    250.0
  rsp0_valid 350.0
  rsp0_flit* 350.0
  rsp1_valid 350.0
  rsp1_flit* 350.0
  llcq0_valid 550.0
  llcq0_flit* 550.0
  llcq1_valid 550.0
  llcq1_flit* 550.0
  llcr0_credit 550.0
  llcr1_credit 550.0
  scan_out*  600.0
}

# Apply them, with data free to change from the clock edge on
foreach {pattern budget} $input_budget {
  if {$mode eq "shift"} {
    set budget 3200.0
  }
  set_input_delay {*}$fabric -max $budget [get_ports $pattern]
  set_input_delay {*}$fabric -min 0.0 [get_ports $pattern]
}
foreach {pattern budget} $output_budget {
  if {$mode eq "shift"} {
    set budget 3200.0
  }
  set_output_delay {*}$fabric -max $budget [get_ports $pattern]
  set_output_delay {*}$fabric -min 0.0 [get_ports $pattern]
}
