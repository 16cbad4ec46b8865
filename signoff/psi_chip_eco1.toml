include = "signoff/psi_chip.limits.toml"
design = "designs/psi_chip_eco1.json"
# the kit's DRC deck takes hours on the whole chip with the partition and its memories drawn in
patience = 4

# release 1.1: the chip's layout merged again around the ECO's partition and its views
[vars]
chip_variant = "eco1"
core_variant = "eco1"
core_views = "views_eco1"

[files]
synth = "build/psi_chip/results/ihp-sg13g2/psi_chip/$chip_variant/1_2_yosys.v"
odb = "build/psi_chip/results/ihp-sg13g2/psi_chip/$chip_variant/6_final.odb"
gds = "build/psi_chip/results/ihp-sg13g2/psi_chip/$chip_variant/6_final.gds"

# The chip's database, netlist and parasitics are release 1.0's files, byte for byte, which make
# eco1-chip-frozen holds. signoff's frozen check cannot judge them: it refuses a start equal to the final
# database ("frozen.start is the final layout itself"), reads the chip's DEF without the bond pads' LEF,
# and finds the flow's netlist without the bond pads. The chip therefore has no [frozen] table and no
# ECO goals, whose figures only that check gives.

# clocks and port budgets that the locked limits leave open
[[timing.clock]]
name = "pix_clk"
modes = ["func", "mbist"]
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "res_clk"
modes = ["func", "mbist"]
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = "res_clk_pin"
modes = ["func", "mbist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.05]

[[timing.port]]
name = ["pix_data*", "pix_valid", "pix_packet", "res_ready", "scan_en"]
modes = ["shift"]
input_ns = [8.0, 20.0]

[[timing.port]]
name = ["res_data*", "res_valid", "res_clk"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# pad views for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["flow/psi_chip/constraints/psi_chip_func.sdc", "flow/psi_chip/constraints/psi_chip_views.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/psi_chip/constraints/psi_chip_shift.sdc", "flow/psi_chip/constraints/psi_chip_views_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/psi_chip/constraints/psi_chip_func.sdc", "flow/psi_chip/constraints/psi_chip_views.sdc"]

# hardened partition and its memories
[[macro]]
name = "psi_core"
lef = "build/psi_core/$core_views/psi_core.lef"
gds = "build/psi_core/results/ihp-sg13g2/psi_core/$core_variant/6_final.gds"
lib = { slow = "build/psi_core/$core_views/psi_core_slow.lib", typical = "build/psi_core/$core_views/psi_core_typ.lib", fast = "build/psi_core/$core_views/psi_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/psi_tb_sram.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/psi_tb_sram.sv"]

# board load on the output pads
[[timing.macro_pin]]
name = ["pad_res_data_*/pad", "pad_res_valid/pad", "pad_res_clk/pad"]
reason = "the 8 pF board load exceeds the pad's Liberty limit of about 2.1 pF, while its delay tables reach beyond it"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every asynchronous reset inside psi_core comes straight from rst_n, and the tester holds rst_n steady while it shifts and captures"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and passed by its pad straight to the hardened partition, where one psi_reset_sync in each clock domain releases it; the partition's own crossings check judges those synchronisers"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["res_data*"]
stage = "layout"
reason = "scan flip-flops and chains are added inside psi_core after its synthesis, with their outputs on res_data through the test_mode multiplexers"
