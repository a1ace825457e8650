kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func", "off"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "off"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["sym_valid", "sym_data", "dec_ready"]
modes = ["func", "off"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["sym_ready", "dec_valid", "dec_data"]
modes = ["func", "off"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "pwr_req", "pwr_ack"]
modes = ["func", "off"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "step_cycles_over_bound"
value = "bench_step_cycles - 16384 / bench_acs_units - 16"
max = 0

[[goal]]
figure = "bench_acs_units"
min = 32
max = 64

[[goal]]
figure = "decoded_mbps"
value = "1500.0 / bench_step_cycles"
min = 5.5

[[goal]]
figure = "die_area_um2"
max = 141300
