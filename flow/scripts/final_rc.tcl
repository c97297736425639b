# Resistance of M8 and M9, which the platform leaves out

# The top's M8 and M9 carry only the supply straps. Without a resistance the grid analysis in the final
# report stops (PSM-0021). The resistances are those of the extraction rules, the capacitance is M7's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
