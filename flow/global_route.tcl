# Trial global route of the placed top
#
# Reads RESULTS/3_place.odb. Routes the signal nets globally on M2 to M7, as
# the router will after the clock tree, and writes the congestion report to
# CONGESTION. The clock and other nets of
# over 1,000 pins are left out: the tree does not exist yet. The project's
# floorplan check reads the report by region (fetch-op edges, channels).

read_db $::env(RESULTS)/3_place.odb

# Use the flow's layers and adjustment
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# Route and report; the router writes the report only where gcells overflow
file delete -force $::env(CONGESTION)
global_route -allow_congestion -critical_nets_percentage 0 -skip_large_fanout_nets 1000 \
  -congestion_report_file $::env(CONGESTION) -verbose

# Close the report with a line that says the route ended
set report [open $::env(CONGESTION) a]
puts $report "global route of $::env(LEVEL) ended"
close $report
puts "global_route: $::env(LEVEL) congestion report in $::env(CONGESTION)"
