# Tyrone-QDP top: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["sc*_desc_*", "sc*_opnd_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
load_ff = 8.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]
figure = "bench_coarse_sample_cycles"
max = 12

[[goal]]
figure = "bench_fine_sample_cycles"
max = 16

[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline at RTL freeze: 546.480 x 176.040 um, with room for one row of port buffers along the
# north edge (at most 3.24 um more height)
[[goal]]
figure = "die_area_um2"
max = 98000
