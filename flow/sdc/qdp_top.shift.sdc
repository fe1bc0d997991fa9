# Times in ps, loads in fF

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode on: the reset synchronizers and the partition reset register are bypassed.
set_case_analysis 1 [get_ports test_mode]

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

# core_clk ports (chain 39 and the register port are on reg_clk)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {sc*_desc_valid sc*_desc_data[*] sc*_opnd_valid sc*_opnd_data[*]} smp_credit scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat {sc*_desc_ready sc*_opnd_ready smp_valid smp_first smp_last smp_header[*] smp_data[*]} $core_scan_out]]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# reg_clk ports
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[39]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[39]}]
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Asynchronous resets
# Both resets are asynchronous at the ports. The tester changes them 4000 ps after a shift
# edge like every other input, which leaves 6000 ps to any flop, with no hold check.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossings
# The two shift clocks are asynchronous too. The synchronizer first stages and the qualified
# command and read data are bounded to one shift period, with no hold check.
set first_stages [get_pins {*request_sync.capture*/D *acknowledge_sync.capture*/D}]
set_max_delay 10000 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages
set command [get_cells {*command_write* *command_address* *command_data*}]
set_max_delay 10000 -ignore_clock_latency -from $command -to [get_clocks core_clk]
set_false_path -hold -from $command -to [get_clocks core_clk]
set read_hold [get_cells {*read_hold[*}]
set_max_delay 10000 -ignore_clock_latency -from $read_hold -to [get_clocks reg_clk]
set_false_path -hold -from $read_hold -to [get_clocks reg_clk]
