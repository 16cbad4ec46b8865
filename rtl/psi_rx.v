module psi_rx (
  input  wire        pix_clk,
  input  wire        pix_rst_n,
  input  wire [31:0] pix_data,
  input  wire        pix_valid,
  input  wire        pix_packet,

  input  wire        clk,
  input  wire        rst_n,
  input  wire        soft_rst,
  input  wire        test_enable,

  output reg         pkt_valid,
  output wire [31:0] pkt_data,
  output reg         px_valid,
  output wire [31:0] px_data,
  output reg         px_gap,
  output wire        fifo_ovf
);

  // pixel port capture
  reg        in_valid;
  reg        in_packet;
  reg [31:0] in_data;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      in_valid <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_packet <= pix_packet;
    end
  end

  // the data register is clocked only by a valid beat, the only one that the fifo stores
  wire capture_clk;

  psi_clock_gate u_cg_capture (
    .clk         (pix_clk),
    .enable      (pix_valid),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk) begin
    in_data <= pix_data;
  end

  // cycles without a pixel beat, counted from reset so alignment needs a fresh gap
  reg  [3:0] idle_count;
  wire       pixel_beat = in_valid && !in_packet;
  wire       line_gap = (idle_count == 4'd12);

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      idle_count <= 4'd0;
    else if (pixel_beat)
      idle_count <= 4'd0;
    else if (!line_gap)
      idle_count <= idle_count + 4'd1;
  end

  // receive fifo
  wire        fifo_full;
  wire        fifo_empty;
  wire [33:0] fifo_out;

  psi_async_fifo #(
    .WIDTH(34),
    .ADDR_WIDTH(4)
  ) u_fifo (
    .test_enable(test_enable),
    .wr_clk(pix_clk),
    .wr_rst_n(pix_rst_n),
    .wr_en(in_valid),
    .wr_data({in_packet, pixel_beat && line_gap, in_data}),
    .wr_full(fifo_full),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_clear(soft_rst),
    .rd_en(1'b1),
    .rd_data(fifo_out),
    .rd_empty(fifo_empty)
  );

  // overflow crosses as a toggle
  reg overflow_toggle;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n)
      overflow_toggle <= 1'b0;
    else if (in_valid && fifo_full)
      overflow_toggle <= ~overflow_toggle;
  end

  wire overflow_synced;
  reg  overflow_seen;

  psi_sync u_overflow_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(overflow_toggle),
    .q(overflow_synced)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      overflow_seen <= 1'b0;
    else
      overflow_seen <= overflow_synced;
  end

  // the receiver reset clears the toggle on the pixel side, and that edge must not read as an overflow;
  // it crosses within three of the reset's 16 cycles
  assign fifo_ovf = (overflow_synced ^ overflow_seen) & ~soft_rst;

  // split packets from pixels, each into its own register so that neither carries the other's load
  reg [31:0] packet_word;
  reg [31:0] pixel_word;
  wire       pop = !fifo_empty && !soft_rst;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      px_valid <= 1'b0;
      px_gap <= 1'b0;
    end else begin
      pkt_valid <= pop && fifo_out[33];
      px_valid <= pop && !fifo_out[33];
      px_gap <= pop && fifo_out[32];
    end
  end

  wire word_clk;

  psi_clock_gate u_cg_word (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always @(posedge word_clk) begin
    if (pop && fifo_out[33])
      packet_word <= fifo_out[31:0];
    if (pop && !fifo_out[33])
      pixel_word <= fifo_out[31:0];
  end

  assign pkt_data = packet_word;
  assign px_data = pixel_word;

endmodule
