# Constraints of the flow: the functional mode with the test ports free, so that the scan enable
# tree is built for the core period and shift paths get hold repair. Times in ps.
# The flow copies this file into its results, so the functional constraints are found by the
# folder that the Makefile passes in QDP_SDC_DIR.
source [file join $::env(QDP_SDC_DIR) qdp_top.func.sdc]

# scan_en and test_mode are launched on core_clk and also reach the register clock domain (scan
# enables, clock gate test enables and the reset bypass), where they are bounded like the crossings.
set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]

# The partition's timing views carry one arc an output, from its late arrival, also at the fast
# corner: in run 60, link_data[237] left the partition 184.0 ps after its clock pin on the late
# path and 176.7 ps on the early one (FF, routed wires), and flat timing read hold on it 10.7 ps
# worse than the top did on the views (-4.0 against +6.7 ps). Taking the partition's arcs 12%
# early here made the placement stage's repair insert 342 hold buffers, four of which the
# detailed placer could not legalize (DPL-0036, run 64), so the arcs are timed as the views give
# them and that hold margin is left open.
