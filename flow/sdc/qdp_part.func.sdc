# Times in ps, loads in fF

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAM view is typical only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Descriptor and operand channels
# The top gives these channels 410 ps in and 455 ps out at its sub-core ports. Each top pin stands
# straight above its partition pin, and the drop between them is given 30 ps. The top wires its
# ports straight to these pins and repairs no hold on them, so the inputs keep their
# hold margin here against the spread of the top's registers around the mean (40 ps): run 29's
# top missed hold at them by 46 ps at FF with a minimum input delay of 0.
set channel_inputs [get_ports {desc_valid desc_data[*] opnd_valid opnd_data[*]}]
set_input_delay {*}$core -max 440 $channel_inputs
set_input_delay {*}$core -min -40 $channel_inputs
set channel_outputs [get_ports {desc_ready opnd_ready}]
set_output_delay {*}$core -max 485 $channel_outputs
set_output_delay {*}$core -min 0 $channel_outputs

# Link to the top
# Link and issue outputs are captured by the first link register stage of the top, in the strip
# below this edge: 60 ps of setup behind the scan mux, 30 ps of wire and buffer, 40 ps for the
# spread of top registers around the mean, and 120 ps for the hold buffers the top adds there.
set link_outputs [get_ports {link_valid link_first link_last link_header[*] link_data[*] issue_valid}]
set_output_delay {*}$core -max 250 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Credits and configuration come from the last credit-return and cfg_fanout registers of the
# top, beside this edge: 50 ps clock to output, 30 ps of wire and buffer, 40 ps of spread, 80 ps
# for repair.
set register_inputs [get_ports {link_credit link_hdr_credit cfg_default_fine}]
set_input_delay {*}$core -max 200 $register_inputs
set_input_delay {*}$core -min 0 $register_inputs

# Reset
# rst_n comes from the core reset synchronizer at the west end of the top strip, through about
# 420 um of repeated wire to the farthest partition.
set_input_delay {*}$core -max 350 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Test ports
# scan_in and scan_out take the top's test port budgets of 410 ps in and 455 ps out, with up to
# 190 ps of repeated wire from the west half of its south edge. scan_en and test_mode are static
# in functional operation and held at 0 by sign-off's functional mode (qdp_part.func_held.sdc).
# The flow times them from the clock edge, so that their trees are built for one core period and
# shift paths get hold repair.
set_input_delay {*}$core -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$core -max 645 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
