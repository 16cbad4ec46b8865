module psi_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        soft_rst,
    input  wire [15:0] threshold,
    input  wire        fi_valid,
    input  wire [9:0]  fi_x,
    input  wire [12:0] fi_line,
    input  wire [2:0]  fi_flush,
    input  wire [2:0]  fi_frame,
    input  wire [15:0] fi_amp,
    output reg         rec_valid,
    output reg  [47:0] rec_data,
    output wire        peak_hold,
    output reg         sup_inc,
    output wire        busy
);

    localparam [9:0] HOLD = 10'd11;

    // threshold, loaded at pixel 0 of a received line
    reg  signed [15:0] line_threshold;

    wire               load_setting = fi_valid && (fi_x == 10'd0) && (fi_flush == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_threshold <= 16'sd0;
        end else if (load_setting) begin
            line_threshold <= threshold;
        end
    end

    // left neighbour and threshold test of the previous pixel
    reg  signed [15:0] previous_amp;
    reg                previous_rising;
    reg         [9:0]  previous_x;
    reg         [11:0] previous_centre;
    reg         [2:0]  previous_frame;
    reg                previous_exists;
    reg                line_end;

    wire signed [15:0] amp = fi_amp;
    // both thresholds and both left neighbours are compared at once, and the pixel 0 tests select last
    wire               first_slot = (fi_x == 10'd0);
    wire               above_new = (amp >= $signed(threshold));
    wire               above_line = (amp >= line_threshold);
    wire               above_threshold = (above_new & load_setting) | (above_line & ~load_setting);
    wire               above_left = first_slot ? (amp != -16'sd32768) : (amp > previous_amp);
    wire               rising = above_threshold && above_left;
    // the record's line saturates at 4095
    wire               centre_exists = (fi_line >= 13'd4);
    wire        [12:0] centre_wide = fi_line - 13'd4;
    wire        [11:0] centre_line = centre_wide[12] ? 12'd4095 : centre_wide[11:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_end <= 1'b0;
        end else if (soft_rst) begin
            line_end <= 1'b0;
        end else begin
            line_end <= fi_valid && (fi_x == 10'd1023);
        end
    end

    always @(posedge clk) begin
        if (fi_valid) begin
            previous_amp <= amp;
            previous_rising <= rising;
            previous_x <= fi_x;
            previous_centre <= centre_line;
            previous_frame <= fi_frame;
            previous_exists <= centre_exists;
        end
    end

    // peak decision of the previous pixel, the right neighbour of pixel 1023 is below every amplitude
    reg         decision_valid;
    reg         decision_peak;
    reg         decision_last;
    reg  [9:0]  decision_x;
    reg  [15:0] decision_amp;
    reg  [11:0] decision_line;
    reg  [2:0]  decision_frame;

    wire decide_inside = fi_valid && (fi_x != 10'd0) && centre_exists;
    wire decide_last = line_end && previous_exists;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            decision_peak <= 1'b0;
            decision_last <= 1'b0;
        end else if (soft_rst) begin
            decision_valid <= 1'b0;
            decision_peak <= 1'b0;
            decision_last <= 1'b0;
        end else begin
            decision_valid <= decide_inside || decide_last;
            decision_peak <= decide_last ? previous_rising : (decide_inside && previous_rising && (previous_amp >= amp));
            decision_last <= decide_last;
        end
    end

    always @(posedge clk) begin
        decision_x <= previous_x;
        decision_amp <= previous_amp;
        decision_line <= previous_centre;
        decision_frame <= previous_frame;
    end

    // spacing rule
    reg         candidate_valid;
    reg  [9:0]  candidate_x;
    reg  signed [15:0] candidate_amp;
    reg  [5:0]  suppressed;

    wire signed [15:0] decision_signed = decision_amp;
    wire [9:0]  distance = decision_x - candidate_x;
    wire        suppress = decision_valid && decision_peak && candidate_valid;
    wire        replace = suppress && (decision_signed > candidate_amp);
    wire        take = decision_valid && decision_peak && !candidate_valid;
    wire        expire = decision_valid && candidate_valid && !replace && (distance == HOLD);
    wire [5:0]  suppressed_base = (decision_x == 10'd0) ? 6'd0 : suppressed;
    wire [5:0]  suppressed_now = (suppress && (suppressed_base != 6'd63)) ? suppressed_base + 6'd1 : suppressed_base;

    wire        held_after = replace || take || (candidate_valid && !expire);
    wire        keep_at_end = decision_valid && decision_last && held_after;
    wire        keep_new = keep_at_end && (replace || take);
    wire        keep = expire || keep_at_end;

    wire [9:0]  kept_x = keep_new ? decision_x : candidate_x;
    wire [15:0] kept_amp = keep_new ? decision_amp : candidate_amp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            suppressed <= 6'd0;
            rec_valid <= 1'b0;
            sup_inc <= 1'b0;
        end else if (soft_rst) begin
            candidate_valid <= 1'b0;
            suppressed <= 6'd0;
            rec_valid <= 1'b0;
            sup_inc <= 1'b0;
        end else begin
            rec_valid <= keep;
            sup_inc <= suppress;
            if (decision_valid) begin
                candidate_valid <= held_after && !keep;
                suppressed <= keep ? 6'd0 : suppressed_now;
            end
        end
    end

    always @(posedge clk) begin
        if (replace || take) begin
            candidate_x <= decision_x;
            candidate_amp <= decision_amp;
        end
        if (keep) begin
            rec_data <= {1'b0, decision_frame, decision_line, kept_x, suppressed_now, kept_amp};
        end
    end

    assign peak_hold = candidate_valid || (decision_valid && decision_peak);

    assign busy = line_end || decision_valid || candidate_valid || rec_valid || sup_inc;

endmodule
