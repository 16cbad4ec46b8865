kind = "block"
kit = "ihp-sg13g2"
cells = 140

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pix_clk"
modes = ["func", "mbist"]
period_ns = 10.0

[[timing.clock]]
name = "res_clk_int"
modes = ["func", "mbist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = "res_clk"
modes = ["func", "mbist"]
period_ns = 17.39

[[timing.port]]
name = ["pix_data*", "pix_valid", "pix_packet"]
modes = ["func", "mbist"]
input_ns = [1.5, 5.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "res_ready"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func", "mbist"]
output_ns = [1.5, -1.5]
load_ff = 8000
against = "pin"

[[timing.port]]
name = ["res_data*", "res_valid", "res_clk"]
load_ff = 8000

[[timing.port]]
name = ["pix_*", "res_ready", "core_clk", "rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 995

[[goal]]
figure = "bench_latency_margin_cycles"
min = 0

[[goal]]
figure = "bench_stress_dropped_pixels"
max = 0

# die from the frozen partition outline and the 64-pad ring: 2490 x 2490 um
[[goal]]
figure = "die_area_um2"
max = 6200101
