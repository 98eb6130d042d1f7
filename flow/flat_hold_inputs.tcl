# Flat hold into the banks' configuration inputs
#
# Reads what flow/flat_timing.tcl reads (same environment: CORNER,
# STOAT_MODE, CLOCK_PERIOD_PS, BUILD, ROUTE_WORK, STOAT_ROOT, FLOW_HOME,
# CLOCK_DUMP) and runs it for the flat top. Then prints the worst hold path
# into each bank's cfg_watchdog registers, whose own figure counts from a
# 0 ps minimum input delay at the bank's pins. Writes only the log.

set ::env(TIMED_LEVEL) stoat_amo
source $::env(STOAT_ROOT)/flow/flat_timing.tcl
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pins [get_pins $bank/u_input.config_watchdog*/D]
  if {[llength $pins] == 0} {
    error "flat_hold_inputs: $bank has no cfg_watchdog register"
  }
  report_checks -path_delay min -to $pins -format full_clock_expanded -digits 1
}
