module psi_filter #(
    parameter FILTER_TAPS = 5
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        soft_rst,
    input  wire        mbist_active,
    input  wire [39:0] vcoef,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [89:0] hcoef,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [3:0]  amp_shift,
    input  wire        ti_valid,
    input  wire [9:0]  ti_x,
    input  wire [12:0] ti_line,
    input  wire [2:0]  ti_flush,
    input  wire [2:0]  ti_frame,
    input  wire [15:0] ti_res,
    output reg         hl0_men,
    output reg         hl0_wen,
    output reg         hl0_ren,
    output wire [8:0]  hl0_addr,
    output wire [31:0] hl0_din,
    input  wire [31:0] hl0_dout,
    output reg  [31:0] hl0_q,
    output reg         hl1_men,
    output reg         hl1_wen,
    output reg         hl1_ren,
    output wire [8:0]  hl1_addr,
    output wire [31:0] hl1_din,
    input  wire [31:0] hl1_dout,
    output reg  [31:0] hl1_q,
    output reg         hl2_men,
    output reg         hl2_wen,
    output reg         hl2_ren,
    output wire [8:0]  hl2_addr,
    output wire [31:0] hl2_din,
    input  wire [31:0] hl2_dout,
    output reg  [31:0] hl2_q,
    output reg         hl3_men,
    output reg         hl3_wen,
    output reg         hl3_ren,
    output wire [8:0]  hl3_addr,
    output wire [31:0] hl3_din,
    input  wire [31:0] hl3_dout,
    output reg  [31:0] hl3_q,
    output reg         fi_valid,
    output reg  [9:0]  fi_x,
    output reg  [12:0] fi_line,
    output reg  [2:0]  fi_flush,
    output reg  [2:0]  fi_frame,
    output reg  [15:0] fi_amp,
    output wire        busy
);

    localparam HALF_TAPS = (FILTER_TAPS - 1) / 2;
    localparam LAST_TAP = FILTER_TAPS - 1;
    localparam SUM_WIDTH = 30;
    localparam [10:0] HALF_INDEX = HALF_TAPS[10:0];
    localparam [2:0] TAIL_STEPS = HALF_TAPS[2:0];

    integer j;
    genvar tap;

    // settings, loaded at pixel 0 of a received line
    wire load_setting = ti_valid && (ti_x == 10'd0) && (ti_flush == 3'd0);

    reg signed [7:0] vertical_coef [0:4];
    reg        [9:0] horizontal_coef [0:LAST_TAP];
    reg        [3:0] shift;

    generate
        for (tap = 0; tap < 5; tap = tap + 1) begin : gen_vertical_coef
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    vertical_coef[tap] <= 8'sd0;
                end else if (load_setting) begin
                    vertical_coef[tap] <= vcoef[8 * tap +: 8];
                end
            end
        end

        for (tap = 0; tap < FILTER_TAPS; tap = tap + 1) begin : gen_horizontal_coef
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    horizontal_coef[tap] <= 10'd0;
                end else if (load_setting) begin
                    horizontal_coef[tap] <= hcoef[10 * tap +: 10];
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 4'd0;
        end else if (load_setting) begin
            shift <= amp_shift;
        end
    end

    // row sources of the five vertical taps
    // line l sits in macro l mod 4, rows outside the frame take line 0 or the last line
    wire [1:0] line_low = ti_line[1:0];
    wire [1:0] last_macro = ti_line[1:0] - ti_flush[1:0];
    wire       top_row0 = (ti_line < 12'd6);
    wire       top_row1 = (ti_line < 12'd5);
    wire       bottom_row3 = (ti_flush == 3'd4);
    wire       bottom_row4 = (ti_flush == 3'd3) || (ti_flush == 3'd4);

    wire [1:0] source0 = top_row0 ? 2'd0 : line_low + 2'd2;
    wire [1:0] source1 = top_row1 ? 2'd0 : line_low + 2'd3;
    wire [1:0] source2 = line_low;
    wire [1:0] source3 = bottom_row3 ? last_macro : line_low + 2'd1;
    wire [1:0] source4 = last_macro;

    // memory access: even pixels prefetch the next word, odd pixels write the word just completed
    // the read at pixel 1022 fetches word 0 for the next pass
    wire       odd_pixel = ti_x[0];
    wire [8:0] word = ti_x[9:1];
    wire       line_stored = (ti_line >= 12'd2) && (ti_flush <= 3'd2);
    wire [1:0] write_macro = line_low + 2'd2;
    wire       do_read = ti_valid && !odd_pixel && !mbist_active;
    wire       do_write = ti_valid && odd_pixel && line_stored && !mbist_active;

    reg  [15:0] even_residual;
    reg  [8:0]  memory_addr;
    reg  [31:0] memory_din;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hl0_men <= 1'b0;
            hl0_wen <= 1'b0;
            hl0_ren <= 1'b0;
            hl1_men <= 1'b0;
            hl1_wen <= 1'b0;
            hl1_ren <= 1'b0;
            hl2_men <= 1'b0;
            hl2_wen <= 1'b0;
            hl2_ren <= 1'b0;
            hl3_men <= 1'b0;
            hl3_wen <= 1'b0;
            hl3_ren <= 1'b0;
        end else if (soft_rst) begin
            hl0_men <= 1'b0;
            hl0_wen <= 1'b0;
            hl0_ren <= 1'b0;
            hl1_men <= 1'b0;
            hl1_wen <= 1'b0;
            hl1_ren <= 1'b0;
            hl2_men <= 1'b0;
            hl2_wen <= 1'b0;
            hl2_ren <= 1'b0;
            hl3_men <= 1'b0;
            hl3_wen <= 1'b0;
            hl3_ren <= 1'b0;
        end else begin
            hl0_men <= do_read || (do_write && (write_macro == 2'd0));
            hl0_wen <= do_write && (write_macro == 2'd0);
            hl0_ren <= do_read;
            hl1_men <= do_read || (do_write && (write_macro == 2'd1));
            hl1_wen <= do_write && (write_macro == 2'd1);
            hl1_ren <= do_read;
            hl2_men <= do_read || (do_write && (write_macro == 2'd2));
            hl2_wen <= do_write && (write_macro == 2'd2);
            hl2_ren <= do_read;
            hl3_men <= do_read || (do_write && (write_macro == 2'd3));
            hl3_wen <= do_write && (write_macro == 2'd3);
            hl3_ren <= do_read;
        end
    end

    always @(posedge clk) begin
        if (ti_valid && !odd_pixel) begin
            even_residual <= ti_res;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_addr <= 9'd0;
            memory_din <= 32'd0;
        end else if (ti_valid && !odd_pixel) begin
            memory_addr <= word + 9'd1;
        end else if (ti_valid && odd_pixel) begin
            memory_din <= {ti_res, even_residual};
            memory_addr <= word;
        end
    end

    assign hl0_addr = memory_addr;
    assign hl1_addr = memory_addr;
    assign hl2_addr = memory_addr;
    assign hl3_addr = memory_addr;
    assign hl0_din = memory_din;
    assign hl1_din = memory_din;
    assign hl2_din = memory_din;
    assign hl3_din = memory_din;

    // read data capture
    reg read_delay1;
    reg read_delay2;

    always @(posedge clk) begin
        hl0_q <= hl0_dout;
        hl1_q <= hl1_dout;
        hl2_q <= hl2_dout;
        hl3_q <= hl3_dout;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay1 <= 1'b0;
            read_delay2 <= 1'b0;
        end else if (soft_rst) begin
            read_delay1 <= 1'b0;
            read_delay2 <= 1'b0;
        end else begin
            read_delay1 <= hl0_ren;
            read_delay2 <= read_delay1;
        end
    end

    // read data is in hl*_q for one cycle only, because a following write may change the macro output
    reg  [31:0] word_buffer0;
    reg  [31:0] word_buffer1;
    reg  [31:0] word_buffer2;
    reg  [31:0] word_buffer3;
    reg  [15:0] odd_buffer0;
    reg  [15:0] odd_buffer1;
    reg  [15:0] odd_buffer2;
    reg  [15:0] odd_buffer3;

    wire [31:0] word0 = read_delay2 ? hl0_q : word_buffer0;
    wire [31:0] word1 = read_delay2 ? hl1_q : word_buffer1;
    wire [31:0] word2 = read_delay2 ? hl2_q : word_buffer2;
    wire [31:0] word3 = read_delay2 ? hl3_q : word_buffer3;

    always @(posedge clk) begin
        if (read_delay2) begin
            word_buffer0 <= hl0_q;
            word_buffer1 <= hl1_q;
            word_buffer2 <= hl2_q;
            word_buffer3 <= hl3_q;
        end
    end

    // stage 1: pixel and row sources
    reg        stage1_valid;
    reg [9:0]  stage1_x;
    reg [12:0] stage1_line;
    reg [2:0]  stage1_flush;
    reg [2:0]  stage1_frame;
    reg [15:0] stage1_live;
    reg [1:0]  stage1_source0;
    reg [1:0]  stage1_source1;
    reg [1:0]  stage1_source2;
    reg [1:0]  stage1_source3;
    reg [1:0]  stage1_source4;
    reg        stage1_live4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else if (soft_rst) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= ti_valid;
        end
    end

    always @(posedge clk) begin
        stage1_x <= ti_x;
        stage1_line <= ti_line;
        stage1_flush <= ti_flush;
        stage1_frame <= ti_frame;
        stage1_live <= ti_res;
        stage1_source0 <= source0;
        stage1_source1 <= source1;
        stage1_source2 <= source2;
        stage1_source3 <= source3;
        stage1_source4 <= source4;
        stage1_live4 <= !bottom_row4;
    end

    // stored rows at this pixel
    wire        stage1_odd = stage1_x[0];
    wire [15:0] macro_row0 = stage1_odd ? odd_buffer0 : word0[15:0];
    wire [15:0] macro_row1 = stage1_odd ? odd_buffer1 : word1[15:0];
    wire [15:0] macro_row2 = stage1_odd ? odd_buffer2 : word2[15:0];
    wire [15:0] macro_row3 = stage1_odd ? odd_buffer3 : word3[15:0];

    always @(posedge clk) begin
        if (stage1_valid && !stage1_odd) begin
            odd_buffer0 <= word0[31:16];
            odd_buffer1 <= word1[31:16];
            odd_buffer2 <= word2[31:16];
            odd_buffer3 <= word3[31:16];
        end
    end

    function [15:0] select_row;
        input [1:0]  source;
        input [15:0] row0;
        input [15:0] row1;
        input [15:0] row2;
        input [15:0] row3;
        begin
            case (source)
                2'd0: select_row = row0;
                2'd1: select_row = row1;
                2'd2: select_row = row2;
                default: select_row = row3;
            endcase
        end
    endfunction

    // stage 2: rows of the five taps
    reg        stage2_valid;
    reg [9:0]  stage2_x;
    reg [12:0] stage2_line;
    reg [2:0]  stage2_flush;
    reg [2:0]  stage2_frame;
    reg signed [15:0] tap_row0;
    reg signed [15:0] tap_row1;
    reg signed [15:0] tap_row2;
    reg signed [15:0] tap_row3;
    reg signed [15:0] tap_row4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else if (soft_rst) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        stage2_x <= stage1_x;
        stage2_line <= stage1_line;
        stage2_flush <= stage1_flush;
        stage2_frame <= stage1_frame;
        tap_row0 <= select_row(stage1_source0, macro_row0, macro_row1, macro_row2, macro_row3);
        tap_row1 <= select_row(stage1_source1, macro_row0, macro_row1, macro_row2, macro_row3);
        tap_row2 <= select_row(stage1_source2, macro_row0, macro_row1, macro_row2, macro_row3);
        tap_row3 <= select_row(stage1_source3, macro_row0, macro_row1, macro_row2, macro_row3);
        tap_row4 <= stage1_live4 ? stage1_live : select_row(stage1_source4, macro_row0, macro_row1, macro_row2, macro_row3);
    end

    // stage 3: vertical products
    reg        stage3_valid;
    reg [9:0]  stage3_x;
    reg [12:0] stage3_line;
    reg [2:0]  stage3_flush;
    reg [2:0]  stage3_frame;
    reg signed [23:0] vertical_product0;
    reg signed [23:0] vertical_product1;
    reg signed [23:0] vertical_product2;
    reg signed [23:0] vertical_product3;
    reg signed [23:0] vertical_product4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else if (soft_rst) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        stage3_x <= stage2_x;
        stage3_line <= stage2_line;
        stage3_flush <= stage2_flush;
        stage3_frame <= stage2_frame;
        vertical_product0 <= tap_row0 * vertical_coef[0];
        vertical_product1 <= tap_row1 * vertical_coef[1];
        vertical_product2 <= tap_row2 * vertical_coef[2];
        vertical_product3 <= tap_row3 * vertical_coef[3];
        vertical_product4 <= tap_row4 * vertical_coef[4];
    end

    // stage 4: vertical sum, rounding, saturation
    wire signed [26:0] vertical_term0 = {{3{vertical_product0[23]}}, vertical_product0};
    wire signed [26:0] vertical_term1 = {{3{vertical_product1[23]}}, vertical_product1};
    wire signed [26:0] vertical_term2 = {{3{vertical_product2[23]}}, vertical_product2};
    wire signed [26:0] vertical_term3 = {{3{vertical_product3[23]}}, vertical_product3};
    wire signed [26:0] vertical_term4 = {{3{vertical_product4[23]}}, vertical_product4};
    // carry-save reduction of the five terms and the rounding constant, then one carry-propagate add
    wire [26:0] rounding = 27'd64;
    wire [26:0] save_sum0 = vertical_term0 ^ vertical_term1 ^ vertical_term2;
    wire [26:0] save_carry0 = {(vertical_term0[25:0] & vertical_term1[25:0]) |
                               (vertical_term0[25:0] & vertical_term2[25:0]) |
                               (vertical_term1[25:0] & vertical_term2[25:0]), 1'b0};
    wire [26:0] save_sum1 = vertical_term3 ^ vertical_term4 ^ rounding;
    wire [26:0] save_carry1 = {(vertical_term3[25:0] & vertical_term4[25:0]) |
                               (vertical_term3[25:0] & rounding[25:0]) |
                               (vertical_term4[25:0] & rounding[25:0]), 1'b0};
    wire [26:0] save_sum2 = save_sum0 ^ save_carry0 ^ save_sum1;
    wire [26:0] save_carry2 = {(save_sum0[25:0] & save_carry0[25:0]) |
                               (save_sum0[25:0] & save_sum1[25:0]) |
                               (save_carry0[25:0] & save_sum1[25:0]), 1'b0};
    wire [26:0] save_sum3 = save_sum2 ^ save_carry2 ^ save_carry1;
    wire [26:0] save_carry3 = {(save_sum2[25:0] & save_carry2[25:0]) |
                               (save_sum2[25:0] & save_carry1[25:0]) |
                               (save_carry2[25:0] & save_carry1[25:0]), 1'b0};
    // verilator lint_off UNUSEDSIGNAL
    wire signed [26:0] vertical_sum = save_sum3 + save_carry3;
    // verilator lint_on UNUSEDSIGNAL
    wire signed [19:0] vertical_scaled = vertical_sum[26:7];
    wire               vertical_above = !vertical_scaled[19] && (vertical_scaled[18:15] != 4'd0);
    wire               vertical_below = vertical_scaled[19] && (vertical_scaled[18:15] != 4'hf);
    wire        [15:0] vertical_value = vertical_above ? 16'h7fff : (vertical_below ? 16'h8000 : vertical_scaled[15:0]);

    // the last pixel is repeated HALF_TAPS times to clamp the right edge
    reg        stage4_valid;
    reg [10:0] stage4_index;
    reg [12:0] stage4_line;
    reg [2:0]  stage4_flush;
    reg [2:0]  stage4_frame;
    reg [15:0] stage4_value;
    reg [15:0] stage4_value_inverted;
    reg [15:0] stage4_value_reset;
    reg [2:0]  tail_count;

    wire tail_step = !stage3_valid && (tail_count != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            tail_count <= 3'd0;
        end else if (soft_rst) begin
            stage4_valid <= 1'b0;
            tail_count <= 3'd0;
        end else begin
            stage4_valid <= stage3_valid || tail_step;
            if (stage3_valid && (stage3_x == 10'd1023)) begin
                tail_count <= TAIL_STEPS;
            end else if (tail_step) begin
                tail_count <= tail_count - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (stage3_valid) begin
            stage4_index <= {1'b0, stage3_x};
            stage4_line <= stage3_line;
            stage4_flush <= stage3_flush;
            stage4_frame <= stage3_frame;
            stage4_value <= vertical_value;
            stage4_value_inverted <= ~vertical_value;
        end else if (tail_step) begin
            stage4_index <= stage4_index + 11'd1;
        end
    end

    // stage 5: horizontal products, each coefficient split in a signed upper and an unsigned lower half
    reg        stage5_valid;
    reg        stage5_first;
    reg [10:0] stage5_index;
    reg [12:0] stage5_line;
    reg [2:0]  stage5_flush;
    reg [2:0]  stage5_frame;
    reg signed [20:0] product_high [0:LAST_TAP];
    reg signed [20:0] product_low [0:LAST_TAP];

    // the lower products take the value from two more copies, one inverted and one with a reset,
    // so that synthesis keeps three registers and each drives a third of the multipliers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_value_reset <= 16'd0;
        end else if (stage3_valid) begin
            stage4_value_reset <= vertical_value;
        end
    end

    wire signed [15:0] stage4_signed = stage4_value;
    wire signed [15:0] stage4_signed_even = ~stage4_value_inverted;
    wire signed [15:0] stage4_signed_odd = stage4_value_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid <= 1'b0;
            stage5_first <= 1'b0;
        end else if (soft_rst) begin
            stage5_valid <= 1'b0;
            stage5_first <= 1'b0;
        end else begin
            stage5_valid <= stage4_valid;
            stage5_first <= stage4_valid && (stage4_index == 11'd0);
        end
    end

    always @(posedge clk) begin
        stage5_index <= stage4_index;
        stage5_line <= stage4_line;
        stage5_flush <= stage4_flush;
        stage5_frame <= stage4_frame;
    end

    generate
        for (tap = 0; tap < FILTER_TAPS; tap = tap + 1) begin : gen_split_product
            wire signed [15:0] low_operand = (tap % 2 == 0) ? stage4_signed_even : stage4_signed_odd;

            always @(posedge clk) begin
                product_high[tap] <= stage4_signed * $signed(horizontal_coef[tap][9:5]);
                product_low[tap] <= low_operand * $signed({1'b0, horizontal_coef[tap][4:0]});
            end
        end
    endgenerate

    // stage 6: transposed chain, chain[m] holds the partial sum that completes m pixels later
    // pixel 0 starts from an empty chain and the missing left-clamp terms are prefix sums
    // of the pixel 0 products, added to the first HALF_TAPS outputs
    wire signed [SUM_WIDTH-1:0] product [0:LAST_TAP];

    generate
        for (tap = 0; tap < FILTER_TAPS; tap = tap + 1) begin : gen_product
            assign product[tap] = {{(SUM_WIDTH - 26){product_high[tap][20]}}, product_high[tap], 5'd0}
                                + {{(SUM_WIDTH - 21){product_low[tap][20]}}, product_low[tap]};
        end
    endgenerate

    reg signed [SUM_WIDTH-1:0] chain [1:LAST_TAP];
    reg signed [SUM_WIDTH-1:0] clamp_sum [0:HALF_TAPS-1];
    reg        [HALF_TAPS-1:0] clamp_step;

    // decoded a stage ahead, because it selects every register of the chain
    wire first_pixel = stage5_first;
    wire emit = stage5_valid && (stage5_index >= HALF_INDEX);

    reg        [HALF_TAPS-1:0] clamp_hit;
    reg signed [SUM_WIDTH-1:0] clamp_term;

    generate
        for (tap = 0; tap < HALF_TAPS; tap = tap + 1) begin : gen_clamp_hit
            always @(posedge clk) begin
                clamp_hit[tap] <= ({21'd0, stage4_index} == LAST_TAP - 1 - tap);
            end
        end
    endgenerate

    always @(*) begin
        clamp_term = {SUM_WIDTH{1'b0}};
        for (j = 0; j < HALF_TAPS; j = j + 1) begin
            clamp_term = clamp_term | (clamp_sum[j] & {SUM_WIDTH{clamp_hit[j]}});
        end
    end

    wire signed [SUM_WIDTH-1:0] filter_sum = product[LAST_TAP] + chain[1] + clamp_term;

    generate
        for (tap = 1; tap < LAST_TAP; tap = tap + 1) begin : gen_chain
            always @(posedge clk) begin
                if (first_pixel) begin
                    chain[tap] <= product[LAST_TAP - tap];
                end else if (stage5_valid) begin
                    chain[tap] <= product[LAST_TAP - tap] + chain[tap + 1];
                end
            end
        end

        for (tap = 1; tap < HALF_TAPS; tap = tap + 1) begin : gen_clamp
            always @(posedge clk) begin
                if (first_pixel) begin
                    clamp_sum[tap] <= product[tap];
                end else if (clamp_step[tap - 1]) begin
                    clamp_sum[tap] <= clamp_sum[tap] + clamp_sum[tap - 1];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (stage5_valid) begin
            chain[LAST_TAP] <= product[0];
        end
        if (first_pixel) begin
            clamp_sum[0] <= product[0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_step <= {HALF_TAPS{1'b0}};
        end else if (soft_rst) begin
            clamp_step <= {HALF_TAPS{1'b0}};
        end else begin
            clamp_step <= {clamp_step[HALF_TAPS-2:0], first_pixel};
        end
    end

    reg        stage6_valid;
    reg [9:0]  stage6_x;
    reg [12:0] stage6_line;
    reg [2:0]  stage6_flush;
    reg [2:0]  stage6_frame;
    reg signed [SUM_WIDTH-1:0] stage6_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_valid <= 1'b0;
        end else if (soft_rst) begin
            stage6_valid <= 1'b0;
        end else begin
            stage6_valid <= emit;
        end
    end

    always @(posedge clk) begin
        stage6_x <= stage5_index[9:0] - HALF_INDEX[9:0];
        stage6_line <= stage5_line;
        stage6_flush <= stage5_flush;
        stage6_frame <= stage5_frame;
        stage6_sum <= filter_sum;
    end

    // stage 7: amplitude
    wire signed [SUM_WIDTH-1:0] scaled_sum = stage6_sum >>> shift;
    wire amp_above = !scaled_sum[SUM_WIDTH-1] && (scaled_sum[SUM_WIDTH-2:15] != {(SUM_WIDTH - 16){1'b0}});
    wire amp_below = scaled_sum[SUM_WIDTH-1] && (scaled_sum[SUM_WIDTH-2:15] != {(SUM_WIDTH - 16){1'b1}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fi_valid <= 1'b0;
        end else if (soft_rst) begin
            fi_valid <= 1'b0;
        end else begin
            fi_valid <= stage6_valid;
        end
    end

    always @(posedge clk) begin
        fi_x <= stage6_x;
        fi_line <= stage6_line;
        fi_flush <= stage6_flush;
        fi_frame <= stage6_frame;
        fi_amp <= amp_above ? 16'h7fff : (amp_below ? 16'h8000 : scaled_sum[15:0]);
    end

    assign busy = stage1_valid || stage2_valid || stage3_valid || stage4_valid || stage5_valid || stage6_valid || fi_valid
               || (tail_count != 3'd0) || (clamp_step != {HALF_TAPS{1'b0}})
               || hl0_men || hl1_men || hl2_men || hl3_men || read_delay1 || read_delay2;

endmodule
