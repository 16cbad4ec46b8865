kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

[[timing.clock]]
name = "res_clk"
modes = ["func", "mbist"]
period_ns = 17.39

# outline frozen with the RTL: 52% utilization, 1686.24 x 1685.88 um
[[goal]]
figure = "die_area_um2"
max = 2842800
