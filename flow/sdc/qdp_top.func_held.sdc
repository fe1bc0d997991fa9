# Sign-off's functional mode, read after the functional constraints

# Functional operation: scan_en and test_mode are tied low by the integration, so every flop takes
# its functional input, the clock gates follow their enables and the reset synchronizers are used.
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets (see the line above for why it is held).
set_case_analysis 0 [get_ports test_mode]
