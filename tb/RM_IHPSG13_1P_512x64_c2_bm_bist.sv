`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  psi_tb_sram #(
    .WIDTH(64)
  ) u_array (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

`ifdef PSI_SRAM_TIMING_CHECKS
  // setup and hold from the SDF, for the timed memory test in Icarus alone (tb/psi_sram_checks.sv)
  psi_sram_checks #(
    .TYPE("RM_IHPSG13_1P_512x64_c2_bm_bist"),
    .WIDTH(64)
  ) u_checks (
    .clk(A_CLK),
    .men(A_MEN),
    .wen(A_WEN),
    .ren(A_REN),
    .addr(A_ADDR),
    .din(A_DIN),
    .bm(A_BM),
    .bist_clk(A_BIST_CLK),
    .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN),
    .bist_addr(A_BIST_ADDR),
    .bist_din(A_BIST_DIN),
    .bist_bm(A_BIST_BM)
  );
`endif

  // macro timing, annotated from the kit's Liberty
  // The Liberty times A_DOUT from A_CLK alone, which the wrappers tie to A_BIST_CLK.
  // The check conditions carry the names of its sdf_cond, so that an SDF reader can match them.
  wire  A_RW_ACCESS = A_MEN && (A_WEN || A_REN);
  wire  A_W_ACCESS = A_MEN && A_WEN;
  wire  A_BIST_RW_ACCESS = A_BIST_MEN && (A_BIST_WEN || A_BIST_REN);
  wire  A_BIST_W_ACCESS = A_BIST_MEN && A_BIST_WEN;
  logic notifier;

  specify
    (posedge A_CLK *> (A_DOUT : A_DIN)) = (0.0, 0.0);

    $setuphold (posedge A_CLK, A_MEN, 0.0, 0.0, notifier);
    $setuphold (posedge A_CLK &&& A_MEN, A_WEN &&& A_MEN, 0.0, 0.0, notifier);
    $setuphold (posedge A_CLK &&& A_MEN, A_REN &&& A_MEN, 0.0, 0.0, notifier);
    $setuphold (posedge A_CLK &&& A_RW_ACCESS, A_ADDR &&& A_RW_ACCESS, 0.0, 0.0, notifier);
    $setuphold (posedge A_CLK &&& A_RW_ACCESS, A_BM &&& A_RW_ACCESS, 0.0, 0.0, notifier);
    $setuphold (posedge A_CLK &&& A_W_ACCESS, A_DIN &&& A_W_ACCESS, 0.0, 0.0, notifier);
    $width (posedge A_CLK, 0.0, 0, notifier);

    $setuphold (posedge A_BIST_CLK, A_BIST_MEN, 0.0, 0.0, notifier);
    $setuphold (posedge A_BIST_CLK &&& A_BIST_MEN, A_BIST_WEN &&& A_BIST_MEN, 0.0, 0.0, notifier);
    $setuphold (posedge A_BIST_CLK &&& A_BIST_MEN, A_BIST_REN &&& A_BIST_MEN, 0.0, 0.0, notifier);
    $setuphold (posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, A_BIST_ADDR &&& A_BIST_RW_ACCESS, 0.0, 0.0, notifier);
    $setuphold (posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, A_BIST_BM &&& A_BIST_RW_ACCESS, 0.0, 0.0, notifier);
    $setuphold (posedge A_BIST_CLK &&& A_BIST_W_ACCESS, A_BIST_DIN &&& A_BIST_W_ACCESS, 0.0, 0.0, notifier);
    $width (posedge A_BIST_CLK, 0.0, 0, notifier);
  endspecify

endmodule
