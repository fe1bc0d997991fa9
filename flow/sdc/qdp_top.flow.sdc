# Constraints of the flow: the functional mode with the test ports free, so that the scan enable
# tree is built for the core period and shift paths get hold repair. Times in ps.
# The flow copies this file into its results, so the functional constraints are found by the
# folder that the Makefile passes in QDP_SDC_DIR.
source [file join $::env(QDP_SDC_DIR) qdp_top.func.sdc]

# scan_en and test_mode are launched on core_clk and also reach the register clock domain (scan
# enables, clock gate test enables and the reset bypass), where they are bounded like the crossings.
set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
