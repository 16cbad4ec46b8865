module psi_tilt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        soft_rst,
    input  wire        tilt_mode,
    input  wire        uw_valid,
    input  wire [9:0]  uw_x,
    input  wire [12:0] uw_line,
    input  wire [2:0]  uw_flush,
    input  wire [2:0]  uw_frame,
    input  wire [17:0] uw_height,
    input  wire        uw_sum_valid,
    input  wire [27:0] uw_s0,
    input  wire [37:0] uw_s1,
    output reg         ti_valid,
    output reg  [9:0]  ti_x,
    output reg  [12:0] ti_line,
    output reg  [2:0]  ti_flush,
    output reg  [2:0]  ti_frame,
    output reg  [15:0] ti_res,
    output wire        busy
);

    // fit state carries a bias of 2^16, so the rounded fit is bits 41:17
    localparam [41:0] HALF = 42'd65536;

    reg  [4:0]         fit_step;
    reg  signed [39:0] partial_numerator;
    reg  signed [39:0] numerator;
    reg  signed [28:0] slope;
    reg  signed [41:0] slope_1023;
    reg  signed [41:0] mean_start;
    reg  signed [24:0] mean_level;
    reg                mode;
    reg  signed [41:0] fit;
    reg  signed [30:0] increment;

    wire signed [27:0] s0 = uw_s0;
    wire signed [37:0] s1 = uw_s1;

    // slope and start of the next line, one add per step in the blanking
    wire signed [39:0] twice_s1 = {{1{s1[37]}}, s1, 1'b0};
    wire signed [39:0] s0_times_1024 = {{2{s0[27]}}, s0, 10'd0};
    wire signed [39:0] s0_wide = {{12{s0[27]}}, s0};

    // verilator lint_off UNUSEDSIGNAL
    wire signed [41:0] triple_numerator = {numerator[39], numerator, 1'b0} + {{2{numerator[39]}}, numerator};
    // verilator lint_on UNUSEDSIGNAL

    wire signed [41:0] s0_scaled = {{7{s0[27]}}, s0, 7'd0};
    wire signed [41:0] slope_times_1024 = {{3{slope[28]}}, slope, 10'd0};
    wire signed [41:0] slope_wide = {{13{slope[28]}}, slope};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_step <= 5'd0;
        end else if (soft_rst) begin
            fit_step <= 5'd0;
        end else begin
            fit_step <= {fit_step[3:0], uw_sum_valid};
        end
    end

    always @(posedge clk) begin
        if (fit_step[0]) begin
            partial_numerator <= twice_s1 - s0_times_1024;
            mean_start <= s0_scaled + HALF;
        end
        if (fit_step[1]) begin
            numerator <= partial_numerator + s0_wide;
        end
        if (fit_step[2]) begin
            slope <= triple_numerator[41:13];
        end
        if (fit_step[3]) begin
            slope_1023 <= slope_times_1024 - slope_wide;
        end
    end

    // running fit, added in two halves with the upper half's carry selected last
    // the selection is written as and-or, so that synthesis does not share the two upper
    // adders behind one multiplexer and put the carry in front of them
    wire signed [41:0] increment_wide = {{11{increment[30]}}, increment};
    wire        [21:0] fit_low = {1'b0, fit[20:0]} + {1'b0, increment_wide[20:0]};
    wire        [20:0] fit_high = fit[41:21] + increment_wide[41:21];
    wire        [20:0] fit_high_carry = fit[41:21] + increment_wide[41:21] + 21'd1;
    wire        [20:0] low_carry = {21{fit_low[21]}};
    wire signed [41:0] fit_next = {(fit_high_carry & low_carry) | (fit_high & ~low_carry), fit_low[20:0]};

    // the fit and the mean are loaded in the blanking, because the sums come three cycles after
    // the last pixel of the pass, so pixel 0 needs no selection of its own
    always @(posedge clk) begin
        if (fit_step[4]) begin
            fit <= mean_start - slope_1023;
            increment <= {slope[28], slope, 1'b0};
            mean_level <= mean_start[41:17];
        end else if (uw_valid) begin
            fit <= fit_next;
        end
    end

    // setting at pixel 0
    wire first = uw_valid && (uw_x == 10'd0);
    wire load_setting = first && (uw_flush == 3'd0);
    wire line_mode = load_setting ? tilt_mode : mode;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= 1'b0;
        end else if (soft_rst) begin
            mode <= 1'b0;
        end else if (load_setting) begin
            mode <= tilt_mode;
        end
    end

    // residual against the line fit and against the line mean, selected last
    function [15:0] residual;
        input [17:0] height;
        input [24:0] fit_rounded;
        reg   [25:0] difference;
        begin
            difference = {{8{height[17]}}, height} - {fit_rounded[24], fit_rounded};
            if (!difference[25] && (difference[24:15] != 10'd0))
                residual = 16'h7fff;
            else if (difference[25] && (difference[24:15] != 10'h3ff))
                residual = 16'h8000;
            else
                residual = difference[15:0];
        end
    endfunction

    wire [15:0] residual_fit = residual(uw_height, fit[41:17]);
    wire [15:0] residual_mean = residual(uw_height, mean_level);
    wire [15:0] mean_line = {16{line_mode}};
    wire [15:0] residual_value = (residual_mean & mean_line) | (residual_fit & ~mean_line);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ti_valid <= 1'b0;
        end else if (soft_rst) begin
            ti_valid <= 1'b0;
        end else begin
            ti_valid <= uw_valid;
        end
    end

    always @(posedge clk) begin
        ti_x <= uw_x;
        ti_line <= uw_line;
        ti_flush <= uw_flush;
        ti_frame <= uw_frame;
        ti_res <= residual_value;
    end

    assign busy = ti_valid || (fit_step != 5'd0);

endmodule
