# Functional mode without its case analysis, which the flat timing check must refuse
create_clock -name core_clk -period 0.909 [get_ports core_clk]
create_clock -name reg_clk -period 5.0 [get_ports reg_clk]
