# Times in ps, loads in fF

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The egress SRAM view is typical only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports smp_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# core_clk: sub-core channels
set channel_inputs [get_ports {sc*_desc_valid sc*_desc_data[*] sc*_opnd_valid sc*_opnd_data[*]}]
set_input_delay {*}$core -max 410 $channel_inputs
set_input_delay {*}$core -min 0 $channel_inputs
set channel_outputs [get_ports {sc*_desc_ready sc*_opnd_ready}]
set_output_delay {*}$core -max 455 $channel_outputs
set_output_delay {*}$core -min 0 $channel_outputs

# core_clk: sampler port
set_input_delay {*}$core -max 410 [get_ports smp_credit]
set_input_delay {*}$core -min 0 [get_ports smp_credit]
set sampler_outputs [get_ports {smp_valid smp_first smp_last smp_header[*] smp_data[*]}]
set_output_delay {*}$core -max 455 $sampler_outputs
set_output_delay {*}$core -min 0 $sampler_outputs

# core_clk: test ports, with the budgets of the other core interfaces (chain 39 is on reg_clk)
# scan_en and test_mode are static in functional operation and held at 0 by sign-off's functional
# mode (qdp_top.func_held.sdc). The flow times them from the clock edge, so that their trees are
# built for one core period and shift paths get hold repair.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 410 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$core -max 455 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# reg_clk: register port, and the scan chain of the register clock domain
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[39]}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[39]}]
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Asynchronous resets
# Both resets are asynchronous at the ports. A path from them ends at a synchronizer first stage,
# or runs through the test mode bypass, which serves only in test. Both are held to the bound of
# the shift mode, 6000 ps, with no hold check.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossings
# The request and acknowledge levels cross by two-flop synchronizers. One core period bounds the
# wire into the first stage from the other clock, with no hold check across the asynchronous
# clocks. The stage's own reset stays timed in its clock.
set request_stage [get_pins {*request_sync.capture*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_stage
set_false_path -hold -from [get_clocks reg_clk] -to $request_stage
set acknowledge_stage [get_pins {*acknowledge_sync.capture*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_stage
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_stage
# The held command and the read data are qualified: they settle before the request or the
# acknowledge that selects them has passed two synchronizer flops. One core period bounds them.
set command [get_cells {*command_write* *command_address* *command_data*}]
set_max_delay 909 -ignore_clock_latency -from $command -to [get_clocks core_clk]
set_false_path -hold -from $command -to [get_clocks core_clk]
set read_hold [get_cells {*read_hold[*}]
set_max_delay 909 -ignore_clock_latency -from $read_hold -to [get_clocks reg_clk]
set_false_path -hold -from $read_hold -to [get_clocks reg_clk]
