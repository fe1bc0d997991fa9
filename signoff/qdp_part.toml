include = "signoff/qdp_part.limits.toml"
design = "designs/qdp_part.json"

[files]
synth = "build/qdp_part/results/asap7/qdp_part/base/1_2_yosys.v"
odb = "build/qdp_part/results/asap7/qdp_part/base/6_final.odb"
gds = "build/qdp_part/results/asap7/qdp_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/qdp_part.func.sdc", "flow/sdc/qdp_part.func_held.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/qdp_part.shift.sdc"]

# Port budgets, derived from the top's. The sub-core channels arrive through a 30 ps drop from the
# top ports (410 ps in, 455 ps out there). The link and issue outputs feed the top's first link
# register stage, and the credits and cfg_default_fine come from top registers, all in the strip
# below the south edge. rst_n comes from the core reset synchronizer across the strip, and the scan
# data ports from the top's test pins, up to 190 ps away. scan_en and test_mode are held at 0 by
# case analysis in the functional mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["desc_valid", "desc_data*", "opnd_valid", "opnd_data*"]
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["desc_ready", "opnd_ready"]
modes = ["func"]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["link_valid", "link_first", "link_last", "link_header*", "link_data*", "issue_valid"]
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["link_credit", "link_hdr_credit", "cfg_default_fine"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.645]

# Reserved descriptor bits and the link header's zero bits (interface document, sections
# Descriptor and Headers)
[[allow]]
what = "unread_input"
names = ["desc_data[35]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 35 and 63:58 are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["link_header[60]", "link_header[61]", "link_header[62]", "link_header[63]"]
reason = "link header bits 63:60 are zero on the link; the top fills 61:60 with the sub-core number"

# Synthesis keeps 8 of the 32 keep-mask bits of the link planner: each word's mask is
# ~(8'hff << last_words), and the bits that always agree are merged.
[[retimed]]
registers = ["u_link.plan_keep"]
reason = "synthesis merges the link planner's keep-mask bits that always hold equal values"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
