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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
