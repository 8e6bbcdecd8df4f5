kind = "block"
kit = "asap7"
cells = 37000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "die_area_um2"
min = 7041.5
max = 7042.5
