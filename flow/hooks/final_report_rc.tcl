# Resistance of the upper metals for the final report
#
# Reads nothing; sets the resistance of M8 and M9 before the final report's
# drop analysis. The platform gives them none, and the analysis stops on a
# grid with straps there (PSM-0021). The values are the extraction rules'
# figures for M8 and M9, in the platform's units.

set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
