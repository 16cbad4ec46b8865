module psi_frame (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        soft_rst_rx,
  input  wire        soft_rst_align,
  input  wire        soft_rst_pipe,
  input  wire        soft_rst_any,
  input  wire        test_enable,

  input  wire        px_valid,
  input  wire [31:0] px_data,
  input  wire        px_gap,

  input  wire        frame_start,
  input  wire        frame_end,
  input  wire        mbist_active,
  input  wire        mbist_end,
  input  wire        pipe_busy,

  output reg         slot_valid,
  output reg  [9:0]  slot_x,
  output reg  [12:0] slot_line,
  output reg  [2:0]  slot_flush,
  output reg  [2:0]  slot_frame,
  output reg  [31:0] slot_pixel,

  output reg         pix_drop_inc,
  output reg         framing_err,
  output wire        flush_busy,
  output reg         aligned,
  output reg  [15:0] line_count,
  output reg  [15:0] frame_count,
  output wire        pipeline_busy,
  output wire        pipe_idle,
  output wire        line_active
);

  reg  [9:0]  pixel_index;
  reg         first_pending;
  reg         frame_open;
  reg         end_pending;
  reg  [12:0] line_number;
  reg  [12:0] last_line;
  reg  [19:0] line_timer;
  reg  [19:0] period0;
  reg  [19:0] period1;
  reg  [19:0] period2;
  reg  [19:0] period3;
  reg  [3:0]  blank_count;
  reg  [15:0] line_span;
  reg         frame_started;
  reg         line_ended;
  reg  [2:0]  frame_number;

  reg         flush_active;
  reg         flush_releasing;
  reg  [2:0]  flush_pass;
  reg  [9:0]  release_index;
  reg  [16:0] release_error;

  wire line_in_progress = aligned && (pixel_index != 10'd0);

  // frame end takes effect in the blanking, or once the line in progress is complete;
  // the memory test has already ended the frame when both are in one write
  wire end_request = frame_end && !flush_active && !mbist_active;
  wire flush_now = end_request && !line_in_progress && frame_open;

  // pixel acceptance
  // soft_rst_any is the union of both soft reset inputs, from a flip-flop of its own with a short net
  wire pixel_in = px_valid && !soft_rst_any;
  wire blocked = mbist_active || flush_active || flush_now;
  wire accept = pixel_in && !blocked && (aligned || px_gap);
  // only the receiver reset ignores beats; the other soft resets discard and count them
  wire drop = (px_valid && soft_rst_any && !soft_rst_rx) || (pixel_in && !accept);
  wire [9:0] accept_index = aligned ? pixel_index : 10'd0;
  wire line_first = accept && (accept_index == 10'd0);
  wire line_last = accept && (accept_index == 10'd1023);
  wire new_frame = line_first && (first_pending || frame_start || !aligned);
  wire flush_at_line_end = line_last && (end_pending || end_request);
  wire flush_start = flush_now || flush_at_line_end;

  // line abort by a receiver or transmitter reset, which also brings a pipeline reset
  wire line_abort = soft_rst_align && line_in_progress;

  // alignment and pixel count
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      pixel_index <= 10'd0;
    end else if (soft_rst_align || soft_rst_pipe || mbist_end) begin
      aligned <= 1'b0;
      pixel_index <= 10'd0;
    end else if (pixel_in && blocked) begin
      if (flush_active || flush_now)
        aligned <= 1'b0;
    end else if (accept) begin
      aligned <= 1'b1;
      pixel_index <= accept_index + 10'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_drop_inc <= 1'b0;
      framing_err <= 1'b0;
    end else begin
      pix_drop_inc <= drop;
      framing_err <= accept && aligned && (pixel_index != 10'd0) && px_gap;
    end
  end

  // frame state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
      frame_open <= 1'b0;
      end_pending <= 1'b0;
      last_line <= 13'd0;
    end else if (soft_rst_pipe) begin
      first_pending <= 1'b1;
      frame_open <= 1'b0;
      end_pending <= 1'b0;
    end else if (line_abort || mbist_active) begin
      first_pending <= 1'b1;
      frame_open <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      if (flush_start)
        first_pending <= 1'b1;
      else if (frame_start)
        first_pending <= 1'b1;
      else if (line_first)
        first_pending <= 1'b0;

      if (flush_start)
        frame_open <= 1'b0;
      else if (line_last)
        frame_open <= 1'b1;
      else if (new_frame)
        frame_open <= 1'b0;

      if (flush_start)
        end_pending <= 1'b0;
      else if (end_request && line_in_progress)
        end_pending <= 1'b1;

      if (line_last)
        last_line <= line_number;
    end
  end

  // counts follow their events a cycle later, which keeps the adders off the acceptance path
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      line_ended <= 1'b0;
      frame_number <= 3'd0;
    end else begin
      frame_started <= new_frame;
      line_ended <= line_last;
      if (new_frame)
        frame_number <= frame_number + 3'd1;
    end
  end

  // line number and status counters, kept through soft resets and clocked only by their events
  wire count_clk;

  psi_clock_gate u_cg_count (
    .clk         (clk),
    .enable      (new_frame | line_ended | frame_started | !rst_n),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 13'd0;
      line_count <= 16'd0;
      frame_count <= 16'd0;
    end else begin
      // from 8188 on the number runs through 8188 to 8191, which keeps the macro roles
      if (new_frame)
        line_number <= 13'd0;
      else if (line_ended && (line_number[12:2] == 11'h7ff))
        line_number[1:0] <= line_number[1:0] + 2'd1;
      else if (line_ended)
        line_number <= line_number + 13'd1;

      if (frame_started)
        frame_count <= frame_count + 16'd1;

      if (frame_started)
        line_count <= 16'd0;
      else if (line_ended && (line_count != 16'hffff))
        line_count <= line_count + 16'd1;
    end
  end

  // line timing, measured from each first pixel and from each pass start
  // the timer is compared in nibbles and the results combined from the top, which is shallower than one carry chain
  function at_least;
    input [19:0] value;
    input [19:0] limit;
    integer n;
    begin
      at_least = 1'b1;
      for (n = 0; n < 5; n = n + 1) begin
        if (value[4*n +: 4] > limit[4*n +: 4])
          at_least = 1'b1;
        else if (value[4*n +: 4] < limit[4*n +: 4])
          at_least = 1'b0;
      end
    end
  endfunction

  // a pass starts once its period has passed and the units have had the blanking of two received lines
  localparam [3:0] LEAST_BLANK = 4'd14;

  wire pass_due = flush_active && !flush_releasing && (flush_pass != 3'd0);
  wire pass_start = pass_due && at_least(line_timer, period0) && (blank_count >= LEAST_BLANK);

  // The frame end advances the timer by one more cycle, so that the first pass starts one cycle before
  // its period has passed: the passes then replay two measured first pixels and the span, each rounded
  // to the core cycle, and their records never leave later than the latest within a frame.
  wire timer_lead = flush_start && (line_timer[19:1] != 19'h7ffff);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      line_timer <= 20'd0;
    else if (line_first || pass_start)
      line_timer <= 20'd1;
    else if (line_timer != 20'hfffff)
      line_timer <= line_timer + {18'd0, timer_lead, !timer_lead};
  end

  // The passes replay the frame's last periods, newest first, so that their roundings to the core cycle
  // cancel. A frame of two to four lines repeats its first period and a one-line frame takes its last pixel
  // plus 16 cycles. Each repeat is one cycle shorter, because a rounding waited again would add up.
  wire line_clk;

  psi_clock_gate u_cg_line (
    .clk         (clk),
    .enable      (line_first | line_last | pass_start),
    .test_enable (test_enable),
    .gclk        (line_clk)
  );

  always @(posedge line_clk) begin
    if (line_first && !new_frame && (line_number == 13'd1)) begin
      period0 <= line_timer;
      period1 <= line_timer - 20'd1;
      period2 <= line_timer - 20'd1;
      period3 <= line_timer - 20'd1;
    end else if (line_first && !new_frame) begin
      period0 <= line_timer;
      period1 <= period0;
      period2 <= period1;
      period3 <= period2;
    end else if (line_last && (line_number == 13'd0)) begin
      period0 <= line_timer + 20'd16;
      period1 <= line_timer + 20'd15;
      period2 <= line_timer + 20'd15;
      period3 <= line_timer + 20'd15;
    end else if (pass_start) begin
      period0 <= period1;
      period1 <= period2;
      period2 <= period3;
    end

    if (line_last)
      line_span <= (line_timer[19:16] != 4'd0) ? 16'hffff : line_timer[15:0];
  end

  // passes after the frame end, pixel i at floor(i * span / 1023) after the pass start
  wire        release_due = (release_error[16:10] == 7'd0) && (release_error[9:0] != 10'h3ff);
  wire        release_now = pass_start || (flush_releasing && release_due);
  wire [9:0]  release_x = pass_start ? 10'd0 : release_index;
  wire [16:0] error_step = {1'b0, line_span} - 17'd1023;

  // core cycles since the last slot of a line or pass
  wire last_slot = line_last || (release_now && (release_x == 10'd1023));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      blank_count <= 4'd15;
    else if (last_slot)
      blank_count <= 4'd1;
    else if (blank_count != 4'd15)
      blank_count <= blank_count + 4'd1;
  end

  // after the last pass, pixels are still discarded until a line may follow with the least blanking
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_releasing <= 1'b0;
      flush_pass <= 3'd0;
    end else if (soft_rst_pipe) begin
      flush_active <= 1'b0;
      flush_releasing <= 1'b0;
      flush_pass <= 3'd0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
      flush_releasing <= 1'b0;
      flush_pass <= 3'd1;
    end else if (release_now && (release_x == 10'd1023)) begin
      flush_releasing <= 1'b0;
      flush_pass <= (flush_pass == 3'd4) ? 3'd0 : flush_pass + 3'd1;
    end else if (pass_start) begin
      flush_releasing <= 1'b1;
    end else if (flush_active && (flush_pass == 3'd0) && (blank_count >= LEAST_BLANK - 4'd1)) begin
      flush_active <= 1'b0;
    end
  end

  wire release_clk;

  psi_clock_gate u_cg_release (
    .clk         (clk),
    .enable      (pass_start | flush_releasing),
    .test_enable (test_enable),
    .gclk        (release_clk)
  );

  always @(posedge release_clk) begin
    if (pass_start) begin
      release_index <= 10'd1;
      release_error <= error_step;
    end else if (flush_releasing) begin
      if (release_due) begin
        release_index <= release_index + 10'd1;
        release_error <= release_error + error_step;
      end else begin
        release_error <= release_error - 17'd1023;
      end
    end
  end

  // slot stream
  wire [12:0] flush_line = (last_line[12:2] == 11'h7ff) ? {last_line[12:2], last_line[1:0] + flush_pass[1:0]} :
                           last_line + {10'd0, flush_pass};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_valid <= 1'b0;
    else if (soft_rst_pipe)
      slot_valid <= 1'b0;
    else
      slot_valid <= accept || release_now;
  end

  wire slot_clk;

  psi_clock_gate u_cg_slot (
    .clk         (clk),
    .enable      (accept | release_now),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  always @(posedge slot_clk) begin
    if (accept) begin
      slot_x <= accept_index;
      slot_line <= new_frame ? 13'd0 : line_number;
      slot_flush <= 3'd0;
      slot_frame <= new_frame ? frame_number + 3'd1 : frame_number;
      slot_pixel <= px_data;
    end else if (release_now) begin
      slot_x <= release_x;
      slot_line <= flush_line;
      slot_flush <= flush_pass;
      slot_frame <= frame_number;
      slot_pixel <= 32'd0;
    end
  end

  // the units' busy is registered, because it gathers from the whole partition; the slot sent
  // in the cycle before covers the one cycle in which the first unit's busy is not yet seen
  reg units_busy;
  reg slot_sent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units_busy <= 1'b0;
      slot_sent <= 1'b0;
    end else begin
      units_busy <= pipe_busy;
      slot_sent <= slot_valid;
    end
  end

  assign flush_busy = flush_active;
  assign pipeline_busy = units_busy || slot_sent || line_in_progress || end_pending || flush_active || slot_valid;
  assign pipe_idle = !pipeline_busy;
  assign line_active = line_in_progress;

endmodule
