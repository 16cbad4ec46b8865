module psi_phase (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        soft_rst,

  input  wire        slot_valid,
  input  wire [9:0]  slot_x,
  input  wire [12:0] slot_line,
  input  wire [2:0]  slot_flush,
  input  wire [2:0]  slot_frame,
  input  wire [31:0] slot_pixel,

  output reg         ph_valid,
  output reg  [9:0]  ph_x,
  output reg  [12:0] ph_line,
  output reg  [2:0]  ph_flush,
  output reg  [2:0]  ph_frame,
  output reg  [11:0] ph_phase,
  output reg  [9:0]  ph_mod,

  output wire        busy
);

  // bit i registers the vector ahead of rotation i
  // every rotation after the first without a register ahead of it must be followed by one that has,
  // because that one adds the deferred angle
  localparam [11:0] REGISTER_BEFORE = 12'b0101_0101_0100;

  // atan(2^-i) in units of 2 pi / 65536
  function [15:0] angle;
    input integer i;
    begin
      case (i)
        0: angle = 16'd8192;
        1: angle = 16'd4836;
        2: angle = 16'd2555;
        3: angle = 16'd1297;
        4: angle = 16'd651;
        5: angle = 16'd326;
        6: angle = 16'd163;
        7: angle = 16'd81;
        8: angle = 16'd41;
        9: angle = 16'd20;
        10: angle = 16'd10;
        default: angle = 16'd5;
      endcase
    end
  endfunction

  // start vector
  wire [7:0] s0 = slot_pixel[7:0];
  wire [7:0] s1 = slot_pixel[15:8];
  wire [7:0] s2 = slot_pixel[23:16];
  wire [7:0] s3 = slot_pixel[31:24];

  wire signed [8:0] in_phase = $signed({1'b0, s0}) - $signed({1'b0, s2});
  wire signed [8:0] quadrature = $signed({1'b0, s3}) - $signed({1'b0, s1});
  wire              left_half = in_phase[8];

  wire signed [15:0] in_phase_wide = {{3{in_phase[8]}}, in_phase, 4'd0};
  wire signed [15:0] quadrature_wide = {{3{quadrature[8]}}, quadrature, 4'd0};
  wire signed [15:0] start_x = left_half ? -in_phase_wide : in_phase_wide;
  wire signed [15:0] start_y = left_half ? -quadrature_wide : quadrature_wide;
  wire        [15:0] start_z = left_half ? 16'd32768 : 16'd0;

  // rotations
  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : rotation
      wire signed [15:0] x_prev;
      wire signed [15:0] y_prev;
      wire        [15:0] z_prev;
      wire               valid_prev;
      wire        [28:0] slot_prev;
      wire               deferred_prev;

      if (i == 0) begin : first
        assign x_prev = start_x;
        assign y_prev = start_y;
        assign z_prev = start_z;
        assign valid_prev = slot_valid;
        assign slot_prev = {slot_x, slot_line, slot_flush, slot_frame};
        assign deferred_prev = 1'b0;
      end else begin : next
        assign x_prev = rotation[i - 1].x_out;
        assign y_prev = rotation[i - 1].y_out;
        assign z_prev = rotation[i - 1].z_out;
        assign valid_prev = rotation[i - 1].valid_out;
        assign slot_prev = rotation[i - 1].slot_out;
        assign deferred_prev = rotation[i - 1].deferred_out;
      end

      wire signed [15:0] x_in;
      wire signed [15:0] y_in;
      wire        [15:0] z_in;
      wire               valid_in;
      wire        [28:0] slot_in;
      wire               deferred_in;

      if (REGISTER_BEFORE[i]) begin : stage
        reg signed [15:0] x_q;
        reg signed [15:0] y_q;
        reg        [15:0] z_q;
        reg               valid_q;
        reg        [28:0] slot_q;
        reg               deferred_q;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            valid_q <= 1'b0;
          else if (soft_rst)
            valid_q <= 1'b0;
          else
            valid_q <= valid_prev;
        end

        always @(posedge clk) begin
          if (valid_prev) begin
            x_q <= x_prev;
            y_q <= y_prev;
            z_q <= z_prev;
            slot_q <= slot_prev;
            deferred_q <= deferred_prev;
          end
        end

        assign x_in = x_q;
        assign y_in = y_q;
        assign z_in = z_q;
        assign valid_in = valid_q;
        assign slot_in = slot_q;
        assign deferred_in = deferred_q;
      end else begin : pass
        assign x_in = x_prev;
        assign y_in = y_prev;
        assign z_in = z_prev;
        assign valid_in = valid_prev;
        assign slot_in = slot_prev;
        assign deferred_in = deferred_prev;
      end

      wire signed [15:0] x_shift = x_in >>> i;
      wire signed [15:0] y_shift = y_in >>> i;
      wire signed [15:0] x_out;
      wire signed [15:0] y_out;
      wire        [15:0] z_out;
      wire               deferred_out;

      if (i == 0) begin : direct
        assign x_out = y_in[15] ? x_in - y_shift : x_in + y_shift;
        assign y_out = y_in[15] ? y_in + x_shift : y_in - x_shift;
        assign z_out = y_in[15] ? z_in - angle(i) : z_in + angle(i);
        assign deferred_out = 1'b0;
      end else if (REGISTER_BEFORE[i]) begin : direct_settle
        // the angle of the rotation before the register is added here, from its registered direction
        wire [1:0]  directions = {deferred_in, y_in[15]};
        wire [15:0] settle = (directions == 2'b00) ? angle(i - 1) + angle(i) :
                             (directions == 2'b01) ? angle(i - 1) - angle(i) :
                             (directions == 2'b10) ? angle(i) - angle(i - 1) :
                             16'd0 - angle(i - 1) - angle(i);

        assign x_out = y_in[15] ? x_in - y_shift : x_in + y_shift;
        assign y_out = y_in[15] ? y_in + x_shift : y_in - x_shift;
        assign z_out = z_in + settle;
        assign deferred_out = 1'b0;
      end else begin : late_sign
        // the sign comes from the rotation before, through its adder, so both directions are
        // summed and the sign only selects; and-or keeps synthesis from sharing one adder,
        // and the angle waits for the next stage
        wire        [15:0] clockwise = {16{y_in[15]}};
        wire signed [15:0] x_minus = x_in - y_shift;
        wire signed [15:0] x_plus = x_in + y_shift;
        wire signed [15:0] y_plus = y_in + x_shift;
        wire signed [15:0] y_minus = y_in - x_shift;

        assign x_out = (x_minus & clockwise) | (x_plus & ~clockwise);
        assign y_out = (y_plus & clockwise) | (y_minus & ~clockwise);
        assign z_out = z_in;
        assign deferred_out = y_in[15];
      end

      wire               valid_out = valid_in;
      wire        [28:0] slot_out = slot_in;
    end
  endgenerate

  // rounding and output
  // the last angle and the half step are added before the last direction is known
  wire [15:0] z_last = rotation[11].z_in;
  wire [15:0] z_round_minus = z_last - angle(11) + 16'd8;
  wire [15:0] z_round_plus = z_last + angle(11) + 16'd8;
  wire [11:0] phase_minus = z_round_minus[15:4];
  wire [11:0] phase_plus = z_round_plus[15:4];
  wire [11:0] last_clockwise = {12{rotation[11].y_in[15]}};
  wire [11:0] phase_value = (phase_minus & last_clockwise) | (phase_plus & ~last_clockwise);
  wire [11:0] x_whole = rotation[11].x_out[15:4];
  wire [9:0]  mod_clamped = (x_whole > 12'd1023) ? 10'd1023 : x_whole[9:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ph_valid <= 1'b0;
    else if (soft_rst)
      ph_valid <= 1'b0;
    else
      ph_valid <= rotation[11].valid_out;
  end

  always @(posedge clk) begin
    if (rotation[11].valid_out) begin
      {ph_x, ph_line, ph_flush, ph_frame} <= rotation[11].slot_out;
      ph_phase <= phase_value;
      ph_mod <= mod_clamped;
    end
  end

  // a stage holds a slot
  wire [11:0] stage_valid;

  generate
    for (i = 0; i < 12; i = i + 1) begin : occupancy
      if (REGISTER_BEFORE[i]) begin : stage
        assign stage_valid[i] = rotation[i].valid_in;
      end else begin : pass
        assign stage_valid[i] = 1'b0;
      end
    end
  endgenerate

  assign busy = (|stage_valid) | ph_valid;

endmodule
