module psi_async_fifo #(
  parameter WIDTH = 34,
  parameter ADDR_WIDTH = 4
) (
  input  wire             test_enable,
  input  wire             wr_clk,
  input  wire             wr_rst_n,
  input  wire             wr_en,
  input  wire [WIDTH-1:0] wr_data,
  output wire             wr_full,

  input  wire             rd_clk,
  input  wire             rd_rst_n,
  input  wire             rd_clear,
  input  wire             rd_en,
  output wire [WIDTH-1:0] rd_data,
  output wire             rd_empty
);

  localparam DEPTH = 1 << ADDR_WIDTH;

  reg [WIDTH-1:0] storage [0:DEPTH-1];

  // write side
  reg  [ADDR_WIDTH:0] wr_binary;
  reg  [ADDR_WIDTH:0] wr_gray;
  wire [ADDR_WIDTH:0] rd_gray_synced;
  wire [ADDR_WIDTH:0] wr_binary_next = wr_binary + 1'b1;
  wire                wr_push = wr_en && !wr_full;

  assign wr_full = (wr_gray == {~rd_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_synced[ADDR_WIDTH-2:0]});

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= {(ADDR_WIDTH + 1){1'b0}};
      wr_gray <= {(ADDR_WIDTH + 1){1'b0}};
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage, clocked only by a write
  wire storage_clk;

  psi_clock_gate u_cg_storage (
    .clk         (wr_clk),
    .enable      (wr_push),
    .test_enable (test_enable),
    .gclk        (storage_clk)
  );

  always @(posedge storage_clk) begin
    if (wr_push)
      storage[wr_binary[ADDR_WIDTH-1:0]] <= wr_data;
  end

  // read side
  reg  [ADDR_WIDTH:0] rd_binary;
  reg  [ADDR_WIDTH:0] rd_gray;
  wire [ADDR_WIDTH:0] wr_gray_synced;
  wire [ADDR_WIDTH:0] rd_binary_next = rd_binary + 1'b1;

  assign rd_empty = (rd_gray == wr_gray_synced);
  assign rd_data = storage[rd_binary[ADDR_WIDTH-1:0]];

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= {(ADDR_WIDTH + 1){1'b0}};
      rd_gray <= {(ADDR_WIDTH + 1){1'b0}};
    end else if (rd_clear) begin
      rd_binary <= {(ADDR_WIDTH + 1){1'b0}};
      rd_gray <= {(ADDR_WIDTH + 1){1'b0}};
    end else if (rd_en && !rd_empty) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // pointer crossings
  genvar i;
  generate
    for (i = 0; i <= ADDR_WIDTH; i = i + 1) begin : pointer
      psi_sync u_rd_to_wr (
        .clk(wr_clk),
        .rst_n(wr_rst_n),
        .d(rd_gray[i]),
        .q(rd_gray_synced[i])
      );

      psi_sync u_wr_to_rd (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(wr_gray[i]),
        .q(wr_gray_synced[i])
      );
    end
  endgenerate

endmodule
