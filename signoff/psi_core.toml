include = "signoff/psi_core.limits.toml"
design = "designs/psi_core.json"

# flow variant under build/psi_core, for trial runs
[vars]
core_variant = "base"

[files]
synth = "build/psi_core/results/ihp-sg13g2/psi_core/$core_variant/1_2_yosys.v"
odb = "build/psi_core/results/ihp-sg13g2/psi_core/$core_variant/6_final.odb"
gds = "build/psi_core/results/ihp-sg13g2/psi_core/$core_variant/6_final.gds"

# pad views, for the pads of psi_chip around the partition in the bench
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
sdc = ["flow/psi_core/constraints/psi_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/psi_core/constraints/psi_core_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/psi_core/constraints/psi_core_func.sdc", "flow/psi_core/constraints/psi_core_mbist.sdc"]

# clocks and port budgets of the partition, which the locked limits leave to the implementation
[[timing.clock]]
name = "pix_clk"
modes = ["func", "mbist"]
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "res_clk"
modes = ["func", "mbist"]
uncertainty_ns = [0.05, 0.05]

[[timing.port]]
name = ["pix_data*", "pix_valid", "pix_packet"]
modes = ["func", "mbist"]
input_ns = [1.5, 5.0]
against = "pin"

[[timing.port]]
name = "res_ready"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func", "mbist"]
output_ns = [1.5, -1.5]
against = "pin"

[[timing.port]]
name = ["pix_data*", "pix_valid", "pix_packet", "res_ready", "scan_en"]
modes = ["shift"]
input_ns = [1.5, 5.0]

[[timing.port]]
name = ["res_data*", "res_valid", "res_clk"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["res_data*", "res_valid", "res_clk"]
load_ff = 60

[[timing.port]]
name = ["pix_*", "res_ready", "core_clk", "rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/psi_tb_sram.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/psi_tb_sram.sv"]

# crossings in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every asynchronous reset comes straight from rst_n through the reset synchronisers' multiplexers, and the tester holds rst_n steady while it shifts and captures"

# crossings in functional use
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released through one psi_reset_sync in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_cfg.rx_active"]
modes = ["func", "mbist"]
reason = "receiver soft reset, joined with rst_n and released into the pix_clk domain through that domain's psi_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.wr_gray", "u_rx.u_fifo.rd_gray", "u_rx.u_fifo.wr_*[4]", "u_rx.u_fifo.rd_*[4]"]
modes = ["func", "mbist"]
reason = "receive fifo pointers in Gray code, one bit changes per write or read, each bit through its own psi_sync; synthesis may keep the top bit, equal in Gray and binary, under the binary counter's name"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.overflow_toggle"]
modes = ["func", "mbist"]
reason = "fifo overflow crosses as a toggle through psi_sync and is turned back into a pulse in the core clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_rx.u_fifo.storage"]
modes = ["func", "mbist"]
reason = "fifo words are read only after the write pointer that covers them has crossed through its synchroniser"

# scan
[[retimed]]
registers = ["u_tilt.fit[0]", "u_phase.rotation[2].stage.z_q[13]", "u_phase.rotation[4].stage.z_q[0]", "u_phase.rotation[6].stage.z_q[0]", "u_phase.rotation[8].stage.z_q[0]", "u_phase.rotation[10].stage.z_q[0]"]
reason = "synthesis removes these six registers: the low bit of the fit, which nothing reads (the residual takes bits 41 to 17 of the fit), and five bits of the CORDIC angle, which it finds constant after reset, and it simplifies the angle and phase registers that they feed"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["res_data*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains are stitched after global placement, with their outputs on res_data through the test_mode multiplexers"
