# Wire parasitics for estimates
#
# Reads the platform's layer values. Sets clock wires to M5, on which the
# tree is built, instead of the platform's average of 51 ohm/um.

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
