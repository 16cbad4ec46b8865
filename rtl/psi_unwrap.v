module psi_unwrap (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        soft_rst,

  input  wire        qa_valid,
  input  wire [9:0]  qa_x,
  input  wire [12:0] qa_line,
  input  wire [2:0]  qa_flush,
  input  wire [2:0]  qa_frame,
  input  wire [11:0] qa_phase,
  input  wire [13:0] qa_score,

  output reg         uw_men,
  output reg         uw_wen,
  output reg         uw_ren,
  output reg  [8:0]  uw_addr,
  output reg  [63:0] uw_din,
  input  wire [63:0] uw_dout,
  output reg  [63:0] uw_q,

  output reg         uw_valid,
  output reg  [9:0]  uw_x,
  output reg  [12:0] uw_line,
  output reg  [2:0]  uw_flush,
  output reg  [2:0]  uw_frame,
  output reg  [17:0] uw_height,
  output reg         uw_sum_valid,
  output reg  [27:0] uw_s0,
  output reg  [37:0] uw_s1,

  output wire        busy
);

  // line roles in pass n
  wire read_upper = (qa_line >= 12'd2) && (qa_flush <= 3'd2);
  wire write_line = (qa_line >= 12'd1) && (qa_flush <= 3'd1);
  wire first_line = (qa_line == 12'd1);
  wire read_now   = qa_valid && !qa_x[0] && read_upper;

  // input stage
  reg        s1_valid;
  reg [9:0]  s1_x;
  reg [12:0] s1_line;
  reg [2:0]  s1_flush;
  reg [2:0]  s1_frame;
  reg [11:0] s1_phase;
  reg [13:0] s1_score;
  reg        s1_read;
  reg        s1_write;
  reg        s1_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (soft_rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= qa_valid;
  end

  always @(posedge clk) begin
    if (qa_valid) begin
      s1_x <= qa_x;
      s1_line <= qa_line;
      s1_flush <= qa_flush;
      s1_frame <= qa_frame;
      s1_phase <= qa_phase;
      s1_score <= qa_score;
      s1_read <= read_upper;
      s1_write <= write_line;
      s1_first <= first_line;
    end
  end

  // wait for the upper line
  reg        s2_valid;
  reg [9:0]  s2_x;
  reg [12:0] s2_line;
  reg [2:0]  s2_flush;
  reg [2:0]  s2_frame;
  reg [11:0] s2_phase;
  reg [13:0] s2_score;
  reg        s2_read;
  reg        s2_write;
  reg        s2_first;

  reg        s3_valid;
  reg [9:0]  s3_x;
  reg [12:0] s3_line;
  reg [2:0]  s3_flush;
  reg [2:0]  s3_frame;
  reg [11:0] s3_phase;
  reg [13:0] s3_score;
  reg        s3_read;
  reg        s3_write;
  reg        s3_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (soft_rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always @(posedge clk) begin
    if (s1_valid) begin
      s2_x <= s1_x;
      s2_line <= s1_line;
      s2_flush <= s1_flush;
      s2_frame <= s1_frame;
      s2_phase <= s1_phase;
      s2_score <= s1_score;
      s2_read <= s1_read;
      s2_write <= s1_write;
      s2_first <= s1_first;
    end
    if (s2_valid) begin
      s3_x <= s2_x;
      s3_line <= s2_line;
      s3_flush <= s2_flush;
      s3_frame <= s2_frame;
      s3_phase <= s2_phase;
      s3_score <= s2_score;
      s3_read <= s2_read;
      s3_write <= s2_write;
      s3_first <= s2_first;
    end
  end

  // read data capture
  always @(posedge clk) begin
    uw_q <= uw_dout;
  end

  // upper pixel
  reg  [31:0] upper_odd;
  wire [31:0] upper_word = s3_x[0] ? upper_odd : uw_q[31:0];
  wire [31:0] upper = s3_read ? upper_word : 32'd0;
  wire [11:0] upper_phase = upper[11:0];
  wire [5:0]  upper_order = upper[17:12];
  wire [13:0] upper_score = upper[31:18];

  always @(posedge clk) begin
    if (s3_valid && !s3_x[0])
      upper_odd <= uw_q[63:32];
  end

  // steps and winner, one cycle ahead of the loop
  reg  [11:0] left_phase;
  reg  [13:0] left_score;

  always @(posedge clk) begin
    if (s3_valid) begin
      left_phase <= s3_phase;
      left_score <= s3_score;
    end
  end

  wire [12:0] left_delta = {1'b0, s3_phase} - {1'b0, left_phase};
  wire [12:0] upper_delta = {1'b0, s3_phase} - {1'b0, upper_phase};

  wire [1:0]  left_step = step(left_delta);
  wire [1:0]  upper_step = step(upper_delta);
  wire [5:0]  upper_next = upper_order + {{4{upper_step[1]}}, upper_step};
  wire        take_left = (s3_x != 10'd0) && (s3_first || (left_score <= upper_score));

  // -1 above +2048, +1 below -2048
  function [1:0] step;
    input [12:0] delta;
    begin
      if (!delta[12] && (delta[11:0] > 12'd2048))
        step = 2'b11;
      else if (delta[12] && (delta[11:0] < 12'd2048))
        step = 2'b01;
      else
        step = 2'b00;
    end
  endfunction

  reg        s4_valid;
  reg [9:0]  s4_x;
  reg [11:0] s4_phase;
  reg [13:0] s4_score;
  reg        s4_take_left;
  reg [1:0]  s4_left_step;
  reg [5:0]  s4_upper_order;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else if (soft_rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid && s3_write;
  end

  always @(posedge clk) begin
    if (s3_valid) begin
      s4_x <= s3_x;
      s4_phase <= s3_phase;
      s4_score <= s3_score;
      s4_take_left <= take_left;
      s4_left_step <= left_step;
      s4_upper_order <= s3_first ? 6'd0 : upper_next;
    end
  end

  // output stream carries the upper line read back
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      uw_valid <= 1'b0;
    else if (soft_rst)
      uw_valid <= 1'b0;
    else
      uw_valid <= s3_valid;
  end

  always @(posedge clk) begin
    if (s3_valid) begin
      uw_x <= s3_x;
      uw_line <= s3_line;
      uw_flush <= s3_flush;
      uw_frame <= s3_frame;
      uw_height <= upper[17:0];
    end
  end

  // fringe order loop
  reg  [5:0] order;
  wire [5:0] left_next = order + {{4{s4_left_step[1]}}, s4_left_step};

  always @(posedge clk) begin
    if (s4_valid)
      order <= s4_take_left ? left_next : s4_upper_order;
  end

  reg        s5_valid;
  reg [9:0]  s5_x;
  reg [11:0] s5_phase;
  reg [13:0] s5_score;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else if (soft_rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always @(posedge clk) begin
    if (s4_valid) begin
      s5_x <= s4_x;
      s5_phase <= s4_phase;
      s5_score <= s4_score;
    end
  end

  wire [17:0] height = {order, s5_phase};

  // line sums
  reg [27:0] running_sum;
  reg [37:0] sum_of_sums;
  reg        sums_done;

  always @(posedge clk) begin
    if (s5_valid) begin
      if (s5_x == 10'd0) begin
        running_sum <= {{10{height[17]}}, height};
        sum_of_sums <= 38'd0;
      end else begin
        running_sum <= running_sum + {{10{height[17]}}, height};
        sum_of_sums <= sum_of_sums + {{10{running_sum[27]}}, running_sum};
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
      uw_sum_valid <= 1'b0;
    end else if (soft_rst) begin
      sums_done <= 1'b0;
      uw_sum_valid <= 1'b0;
    end else begin
      sums_done <= s5_valid && (s5_x == 10'd1023);
      uw_sum_valid <= sums_done;
    end
  end

  // s1 = 1023 * t(1023) - (t(0) + ... + t(1022))
  wire [37:0] running_wide = {{10{running_sum[27]}}, running_sum};

  always @(posedge clk) begin
    if (sums_done) begin
      uw_s0 <= running_sum;
      uw_s1 <= (running_wide << 10) - running_wide - sum_of_sums;
    end
  end

  // word write, behind the reads
  reg [31:0] even_entry;
  reg [63:0] pending_word;
  reg [8:0]  pending_addr;
  reg        pending_valid;

  always @(posedge clk) begin
    if (s5_valid && !s5_x[0])
      even_entry <= {s5_score, height};
    if (s5_valid && s5_x[0]) begin
      pending_word <= {s5_score, height, even_entry};
      pending_addr <= s5_x[9:1];
    end
  end

  // reads take at most every second cycle, so a pending word waits at most one
  wire write_now = pending_valid && !read_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (soft_rst)
      pending_valid <= 1'b0;
    else if (s5_valid && s5_x[0])
      pending_valid <= 1'b1;
    else if (write_now)
      pending_valid <= 1'b0;
  end

  // macro pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uw_men <= 1'b0;
      uw_wen <= 1'b0;
      uw_ren <= 1'b0;
    end else if (soft_rst) begin
      uw_men <= 1'b0;
      uw_wen <= 1'b0;
      uw_ren <= 1'b0;
    end else begin
      uw_men <= read_now || write_now;
      uw_wen <= write_now;
      uw_ren <= read_now;
    end
  end

  always @(posedge clk) begin
    if (read_now)
      uw_addr <= qa_x[9:1];
    else if (write_now)
      uw_addr <= pending_addr;
    if (write_now)
      uw_din <= pending_word;
  end

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | uw_valid |
                sums_done | uw_sum_valid | pending_valid | uw_men;

endmodule
