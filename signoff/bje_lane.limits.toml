kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.0
fakeregfile_64x64 = 1.4
fakeregfile_128x64 = 1.6

[[goal]]
figure = "die_area_um2"
max = 17900
