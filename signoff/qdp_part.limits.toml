# Tyrone-QDP partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

# Outline at RTL freeze: 106.704 x 127.980 um, the partition utilization of 54%
[[goal]]
figure = "die_area_um2"
max = 13660
