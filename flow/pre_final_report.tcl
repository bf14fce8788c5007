# Before the final report: resistance of M8 and M9

# The platform gives the two top layers no resistance, which stops the drop analysis of the report
# (PSM-0021) wherever straps run there. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
