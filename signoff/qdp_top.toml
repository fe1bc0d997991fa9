include = "signoff/qdp_top.limits.toml"
design = "designs/qdp_top.json"

[files]
synth = "build/qdp_top/results/asap7/qdp_top/base/1_2_yosys.v"
odb = "build/qdp_top/results/asap7/qdp_top/base/6_final.odb"
gds = "build/qdp_top/results/asap7/qdp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/qdp_top.func.sdc", "flow/sdc/qdp_top.func_held.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/qdp_top.shift.sdc"]

# Scan data ports in the functional mode take the budgets of the other interfaces of their clock:
# the core_clk ports' 410 ps in and 455 ps out, and the register port's 2.0 ns on chain 39.
# scan_en and test_mode are held at 0 by case analysis in that mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "qdp_part"
lef = "build/qdp_part/views/qdp_part.lef"
gds = "build/qdp_part/views/qdp_part.gds"
lib = { slow = "build/qdp_part/views/qdp_part_slow.lib", fast = "build/qdp_part/views/qdp_part_fast.lib", typical = "build/qdp_part/views/qdp_part_typical.lib" }

[[allow]]
what = "constant_output"
names = ["smp_header[62]", "smp_header[63]"]
reason = "sampler header bits 63:62 are zero at the port; bits 61:60 carry the sub-core number"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into two-flop reset synchronizers of the domains it resets"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester drives the resets in step with the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "register request level into the core_clk two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_acknowledge"]
reason = "core acknowledge level into the reg_clk two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.command_write", "u_reg_port.command_address", "u_reg_port.command_data"]
reason = "held command, loaded before the request level rises and read only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
reason = "read data held before the acknowledge rises and taken into reg_rdata only once the acknowledge has passed its synchronizer"
