# Synthesis of one level

# Read the arguments: level, output folder, and an optional package file
set level [lindex $argv 0]
set out [lindex $argv 1]
set package rtl/stoat_pkg.sv
if {[llength $argv] > 2} {
  set package [lindex $argv 2]
}
file mkdir $out
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Read the slow corner, RVT first so that it gives the units, flops and clock buffers
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the SRAMs last, since their Liberty is in ns
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_liberty $nldm/$macro.lib
}

# Read the hardened partitions' slow views where the layout has written them
set partitions {}
if {$level eq "stoat_amo"} {
  set partitions {amo_bank amo_fop}
}
# Without them the paths into and out of the partitions are not timed, and
# the netlist differs; the log says which was the case
foreach block $partitions {
  set view build/$block/final/${block}_SS.lib
  if {[file exists $view]} {
    read_liberty $view
    puts "synth: partition view $view read"
  } else {
    puts "synth: partition view $view missing, $block taken untimed"
  }
}

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}

# Bar the platform's weak cells, the scan flops, and DFFHQx4, which has no scan twin
# The layout swaps each DFFHQN for its SDFH twin, so synthesis must leave only
# flops that have one.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# Keep every register of the RTL under its name and polarity
# The sign-off's RTL check pairs registers by name, and equal or constant
# registers would otherwise be joined or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, package first; the top keeps its partitions as black boxes
set sources [list $package]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/stoat_pkg.sv"} {
    lappend sources $file
  }
}
foreach block $partitions {
  read_rtl -blackbox $block
}
read_rtl -top $level -ignore_assertions {*}$sources

# Count port budgets from the registers' clock, as the constraints mean them
# Synthesis otherwise adds its estimate of the clock tree's depth to every
# input and takes it from every output, while the budgets count from the
# registers' mean clock arrival, after the tree.
set_layout_estimate -figures {latency 0}

# Read the constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Build, with inner stages for the equivalence check
synthesize -stages $out/stages

# Write the netlist, its reference and the reports
write_netlist $out/synth.v
write_reference -findings $out/ref.findings $out/ref.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# Time the same netlist against the 978 MHz period
# Setup uncertainty larger by the difference of the periods gives the same
# required times as the shorter clock: 49.3 ps plus 3% of 1022.5 ps.
set_clock_uncertainty -setup 80.0 [get_clocks clk]
report_results > $out/results_1022.5.txt
report_checks -path_count 10 > $out/paths_1022.5.txt
