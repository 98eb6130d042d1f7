# Power grid of the top
#
# Reads the placed partitions. Builds rails on M1 and M2 and straps on M5 and
# M6 in the strips and channels, and M7 and M8 straps over the whole die with
# the supply pins on M8. The partitions' M6 pins join the M7 straps.

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid and the upper straps
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Double the M5 straps: the west strip draws about 3.6 W/mm2, and at a 5.4 um
# pitch its cells dropped 3.6% on VSS
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# Space the M8 pair 1.2 um apart: straps wider than 1 um need 1 um on M8.
# M8 carries no signals, so its straps are 2 um wide (the layer's widest) at
# a 10.8 um pitch, which keeps the top's share of the drop under 1.5%.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts, which pdngen puts 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Join each partition's M6 pins from M7
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [lsearch -exact $partition_masters $master] < 0} {
    lappend partition_masters $master
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
