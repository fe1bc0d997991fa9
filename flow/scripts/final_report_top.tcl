# M8 and M9 resistance
# The platform's layer table gives the M8 and M9 supply mesh no resistance, which stops the final
# report's static drop analysis (PSM-0021). The values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
