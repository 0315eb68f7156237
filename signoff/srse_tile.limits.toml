kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[power]
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "die_area_um2"
min = 82755
max = 82756
