# Functional mode in sign-off's units (ns), for the negative tests of the flat timing check
create_clock -name core_clk -period 0.909 [get_ports core_clk]
create_clock -name reg_clk -period 5.0 [get_ports reg_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
