# Wire parasitics for estimates, calibrated to the extraction rules
#
# Reads flow/hooks/parasitics.tcl (the platform's layer values, clock wires
# on M5) and then the platform's extraction rules file, the one that the
# final report extracts with, so that placement and global-route estimates
# follow the extraction. set_extraction_rules_file is the router's own
# command, so this hook stands here. Used by the hold trial
# (flow/hold_trial/config.mk, RULES=1); writes nothing.

source [file join [file dirname [info script]] .. flow hooks parasitics.tcl]
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
