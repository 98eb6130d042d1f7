# Fetch-op partition constraints, 978 MHz revision

# Read after amo_fop.sdc, with CLOCK_PERIOD_PS at 1022.5 ps. Only the
# setup uncertainty differs from the base.

# Keep the base's setup uncertainty
# The specification's limit is 32.2 ps, 3% of the base period. 3% of
# 1022.5 ps would be 30.7 ps, so the revision keeps the larger figure.
if {![info exists ::env(STOAT_MODE)] || $::env(STOAT_MODE) ne "shift"} {
  set_clock_uncertainty -setup 32.2 [get_clocks clk]
}
