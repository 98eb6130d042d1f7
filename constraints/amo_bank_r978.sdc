# Bank partition constraints, 978 MHz revision

# Read after amo_bank.sdc, with CLOCK_PERIOD_PS at 1022.5 ps. Only the
# setup uncertainty and the dispatch outputs' budget differ from the base.

# Keep the base's setup uncertainty
# The specification's limit is 32.2 ps, 3% of the base period. 3% of
# 1022.5 ps would be 30.7 ps, so the revision keeps the larger figure.
if {![info exists ::env(STOAT_MODE)] || $::env(STOAT_MODE) ne "shift"} {
  set_clock_uncertainty -setup 32.2 [get_clocks clk]
}

# Budget the dispatch outputs to the crossbar FIFO
# A dispatch is written into the crossbar's FIFO in the next cycle (cycle 7
# of the request plan), so the time outside is 60 um of wire, the FIFO's
# push decode and clock-gate enable, and the gate's setup against a clock
# that reaches the gate ahead of the flops: 650 ps. The base keeps 860 ps.
if {![info exists ::env(STOAT_MODE)] || $::env(STOAT_MODE) ne "shift"} {
  source /opt/signoff/sdc.tcl
  set fabric [at_mean_arrival clk]
  set_output_delay {*}$fabric -max 650.0 [get_ports bout_*]
  set_output_delay {*}$fabric -min 0.0 [get_ports bout_*]
}
