module psi_quality (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        soft_rst,
  input  wire [9:0]  mod_min,

  input  wire        ph_valid,
  input  wire [9:0]  ph_x,
  input  wire [12:0] ph_line,
  input  wire [2:0]  ph_flush,
  input  wire [2:0]  ph_frame,
  input  wire [11:0] ph_phase,
  input  wire [9:0]  ph_mod,

  output reg         pm0_men,
  output reg         pm0_wen,
  output reg         pm0_ren,
  output reg  [8:0]  pm0_addr,
  output reg  [63:0] pm0_din,
  input  wire [63:0] pm0_dout,
  output reg  [63:0] pm0_q,

  output reg         pm1_men,
  output reg         pm1_wen,
  output reg         pm1_ren,
  output reg  [8:0]  pm1_addr,
  output reg  [63:0] pm1_din,
  input  wire [63:0] pm1_dout,
  output reg  [63:0] pm1_q,

  output reg         qa_valid,
  output reg  [9:0]  qa_x,
  output reg  [12:0] qa_line,
  output reg  [2:0]  qa_flush,
  output reg  [2:0]  qa_frame,
  output reg  [11:0] qa_phase,
  output reg  [13:0] qa_score,

  output wire        busy
);

  // rows of pass n: upper n - 2, centre n - 1, lower n
  wire centre_stored = (ph_line >= 12'd1) && (ph_flush <= 3'd1);
  wire upper_stored = (ph_line >= 12'd2) && (ph_flush <= 3'd1);
  wire lower_live = (ph_flush == 3'd0);

  // line k is kept in pm0 when k is even, so the upper line is rewritten by the lower
  wire own_is_pm1 = ph_line[0];
  wire read_centre = ph_valid && !ph_x[0] && centre_stored;
  wire read_upper = ph_valid && !ph_x[0] && upper_stored;
  wire write_lower = ph_valid && ph_x[0] && lower_live;

  wire pm0_read = own_is_pm1 ? read_centre : read_upper;
  wire pm1_read = own_is_pm1 ? read_upper : read_centre;
  wire pm0_write = write_lower && !own_is_pm1;
  wire pm1_write = write_lower && own_is_pm1;

  // even pixel of the word being written
  reg [21:0] even_pixel;

  always @(posedge clk) begin
    if (ph_valid && !ph_x[0])
      even_pixel <= {ph_mod, ph_phase};
  end

  wire [63:0] lower_word = {10'd0, ph_mod, ph_phase, 10'd0, even_pixel};

  // macro pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pm0_men <= 1'b0;
      pm0_wen <= 1'b0;
      pm0_ren <= 1'b0;
      pm1_men <= 1'b0;
      pm1_wen <= 1'b0;
      pm1_ren <= 1'b0;
    end else if (soft_rst) begin
      pm0_men <= 1'b0;
      pm0_wen <= 1'b0;
      pm0_ren <= 1'b0;
      pm1_men <= 1'b0;
      pm1_wen <= 1'b0;
      pm1_ren <= 1'b0;
    end else begin
      pm0_men <= pm0_read || pm0_write;
      pm0_wen <= pm0_write;
      pm0_ren <= pm0_read;
      pm1_men <= pm1_read || pm1_write;
      pm1_wen <= pm1_write;
      pm1_ren <= pm1_read;
    end
  end

  always @(posedge clk) begin
    if (pm0_read || pm0_write)
      pm0_addr <= ph_x[9:1];
    if (pm0_write)
      pm0_din <= lower_word;
    if (pm1_read || pm1_write)
      pm1_addr <= ph_x[9:1];
    if (pm1_write)
      pm1_din <= lower_word;
  end

  // read data capture
  always @(posedge clk) begin
    pm0_q <= pm0_dout;
    pm1_q <= pm1_dout;
  end

  // modulation floor, taken with the first pixel of a received line
  reg [9:0] mod_min_next;
  reg [9:0] mod_min_line;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mod_min_next <= 10'd0;
    else if (ph_valid && (ph_x == 10'd0) && (ph_flush == 3'd0))
      mod_min_next <= mod_min;
  end

  // wait for the stored lines
  reg        s1_valid;
  reg        s2_valid;
  reg        s3_valid;
  reg [28:0] s1_slot;
  reg [28:0] s2_slot;
  reg [28:0] s3_slot;
  reg [11:0] s1_phase;
  reg [11:0] s2_phase;
  reg [11:0] s3_phase;
  reg [3:0]  s1_rows;
  reg [3:0]  s2_rows;
  reg [3:0]  s3_rows;
  reg        s3_upper_in_pm0;
  reg        s3_next_in_pm1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (soft_rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= ph_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always @(posedge clk) begin
    if (ph_valid) begin
      s1_slot <= {ph_x, ph_line, ph_flush, ph_frame};
      s1_phase <= ph_phase;
      s1_rows <= {own_is_pm1, centre_stored, upper_stored, lower_live};
    end
    if (s1_valid) begin
      s2_slot <= s1_slot;
      s2_phase <= s1_phase;
      s2_rows <= s1_rows;
    end
    if (s2_valid) begin
      s3_slot <= s2_slot;
      s3_phase <= s2_phase;
      s3_rows <= s2_rows;
      s3_upper_in_pm0 <= ~s2_rows[3];
    end
  end

  wire [9:0] s3_x = s3_slot[28:19];
  wire [2:0] s3_flush = s3_slot[5:3];
  wire       s3_own_is_pm1 = s3_rows[3];
  wire       s3_centre_stored = s3_rows[2];
  wire       s3_upper_stored = s3_rows[1];
  wire       s3_lower_live = s3_rows[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s3_next_in_pm1 <= 1'b0;
    else if (s2_valid)
      s3_next_in_pm1 <= s2_rows[3];
  end

  // column x of the window
  reg  [21:0] centre_odd;
  reg  [11:0] upper_odd;
  // the upper row and the odd centre pixel have selects of their own, the complement of the centre one
  // and a copy with a reset, which synthesis keeps apart, so that each drives a third of the load
  wire [21:0] centre_even = s3_own_is_pm1 ? pm0_q[21:0] : pm1_q[21:0];
  wire [21:0] centre_next = s3_next_in_pm1 ? pm0_q[53:32] : pm1_q[53:32];
  wire [11:0] upper_even = s3_upper_in_pm0 ? pm0_q[11:0] : pm1_q[11:0];
  wire [11:0] upper_next = s3_upper_in_pm0 ? pm0_q[43:32] : pm1_q[43:32];

  always @(posedge clk) begin
    if (s3_valid && !s3_x[0]) begin
      centre_odd <= centre_next;
      upper_odd <= upper_next;
    end
  end

  wire [21:0] centre_read = s3_x[0] ? centre_odd : centre_even;
  wire [11:0] upper_read = s3_x[0] ? upper_odd : upper_even;
  wire [21:0] centre_pixel = s3_centre_stored ? centre_read : 22'd0;
  wire [11:0] mid_phase = centre_pixel[11:0];
  wire [9:0]  mid_mod = centre_pixel[21:12];
  wire [11:0] up_phase = s3_upper_stored ? upper_read : mid_phase;
  wire [11:0] down_phase = s3_lower_live ? s3_phase : mid_phase;

  reg [11:0] left_up;
  reg [11:0] left_mid;
  reg [11:0] left_down;

  always @(posedge clk) begin
    if (s3_valid) begin
      left_up <= up_phase;
      left_mid <= mid_phase;
      left_down <= down_phase;
    end
  end

  // column x - 1 clamps to x at the left end
  wire        left_edge = (s3_x == 10'd0);
  wire [11:0] vertical_upper = wrapped_magnitude(up_phase, mid_phase);
  wire [11:0] vertical_lower = wrapped_magnitude(mid_phase, down_phase);
  wire [11:0] horizontal_up = left_edge ? 12'd0 : wrapped_magnitude(up_phase, left_up);
  wire [11:0] horizontal_mid = left_edge ? 12'd0 : wrapped_magnitude(mid_phase, left_mid);
  wire [11:0] horizontal_down = left_edge ? 12'd0 : wrapped_magnitude(down_phase, left_down);

  // |((a - b + 2048) mod 4096) - 2048|, at most 2048
  // both differences are formed at once and the sign of one selects, which avoids a negation after the subtract
  function [11:0] wrapped_magnitude;
    input [11:0] a;
    input [11:0] b;
    reg   [11:0] forward;
    reg   [11:0] backward;
    begin
      forward = a - b;
      backward = b - a;
      wrapped_magnitude = (backward & {12{forward[11]}}) | (forward & ~{12{forward[11]}});
    end
  endfunction

  wire       first_pixel = s3_valid && left_edge && (s3_flush == 3'd0);
  wire [9:0] mod_floor = first_pixel ? mod_min_next : mod_min_line;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mod_min_line <= 10'd0;
    else if (first_pixel)
      mod_min_line <= mod_min_next;
  end

  reg        s4_valid;
  reg [28:0] s4_slot;
  reg [11:0] s4_vertical_upper;
  reg [11:0] s4_vertical_lower;
  reg [11:0] s4_horizontal_up;
  reg [11:0] s4_horizontal_mid;
  reg [11:0] s4_horizontal_down;
  reg [11:0] s4_phase;
  reg        s4_low;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else if (soft_rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always @(posedge clk) begin
    if (s3_valid) begin
      s4_slot <= s3_slot;
      s4_vertical_upper <= vertical_upper;
      s4_vertical_lower <= vertical_lower;
      s4_horizontal_up <= horizontal_up;
      s4_horizontal_mid <= horizontal_mid;
      s4_horizontal_down <= horizontal_down;
      s4_phase <= mid_phase;
      s4_low <= mid_mod < mod_floor;
    end
  end

  wire [9:0]  s4_x = s4_slot[28:19];
  wire [12:0] column_vertical = {1'b0, s4_vertical_upper} + {1'b0, s4_vertical_lower};
  wire [13:0] column_horizontal = {2'd0, s4_horizontal_up} + {2'd0, s4_horizontal_mid} +
                                  {2'd0, s4_horizontal_down};

  // sums of columns x - 1 and x - 2, seeded by column 0 at the left end
  reg [12:0] vertical_1;
  reg [12:0] vertical_2;
  reg [13:0] horizontal_1;
  reg [11:0] phase_1;
  reg        low_1;
  reg [18:0] slot_1;

  always @(posedge clk) begin
    if (s4_valid) begin
      vertical_1 <= column_vertical;
      vertical_2 <= (s4_x == 10'd0) ? column_vertical : vertical_1;
      horizontal_1 <= column_horizontal;
      phase_1 <= s4_phase;
      low_1 <= s4_low;
      slot_1 <= s4_slot[18:0];
    end
  end

  // centre 1023 follows one cycle after column 1023, with column 1024 clamped to 1023
  reg right_edge;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      right_edge <= 1'b0;
    else if (soft_rst)
      right_edge <= 1'b0;
    else
      right_edge <= s4_valid && (s4_x == 10'd1023);
  end

  // score
  wire [12:0] third_vertical = right_edge ? vertical_1 : column_vertical;
  wire [13:0] second_horizontal = right_edge ? 14'd0 : column_horizontal;
  wire [14:0] gradient = {2'd0, vertical_2} + {2'd0, vertical_1} + {2'd0, third_vertical} +
                         {1'd0, horizontal_1} + {1'd0, second_horizontal};
  wire [13:0] gradient_clamped = gradient[14] ? 14'd16383 : gradient[13:0];

  wire emit_centre = s4_valid && (s4_x != 10'd0);
  wire emit = emit_centre || right_edge;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      qa_valid <= 1'b0;
    else if (soft_rst)
      qa_valid <= 1'b0;
    else
      qa_valid <= emit;
  end

  always @(posedge clk) begin
    if (emit) begin
      qa_x <= right_edge ? 10'd1023 : s4_x - 10'd1;
      {qa_line, qa_flush, qa_frame} <= right_edge ? slot_1 : s4_slot[18:0];
      qa_phase <= phase_1;
      qa_score <= low_1 ? 14'd16383 : gradient_clamped;
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | right_edge | qa_valid |
                pm0_men | pm1_men;

endmodule
