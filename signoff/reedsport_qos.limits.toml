kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "frame_start*"
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

[[goal]]
figure = "bench_req_per_kcycle"
min = 999

[[goal]]
figure = "bench_wbeat_per_kcycle"
min = 999

[[goal]]
figure = "bench_rbeat_per_kcycle"
min = 999

[[goal]]
figure = "bench_rd_next_latency_max"
max = 5

[[goal]]
figure = "die_area_um2"
max = 60715
