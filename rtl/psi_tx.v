module psi_tx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        soft_rst,
    input  wire        test_mode,
    input  wire        test_enable,
    input  wire        rec_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [47:0] rec_data,
    input  wire        peak_hold,
    input  wire        rep_valid,
    input  wire [47:0] rep_data,
    // verilator lint_on UNUSEDSIGNAL
    output reg         rep_room,
    output reg         rec_drop_inc,
    output reg  [7:0]  res_data_func,
    output reg         res_valid_func,
    output wire        res_clk_func,
    input  wire        res_ready
);

    // result clock
    reg  divider;
    wire res_clk_int;
    wire res_clk_int_n;
    wire result_clock;
    wire ready_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider <= 1'b0;
        end else begin
            divider <= !divider;
        end
    end

    psi_clock_buf u_res_clk_buf (
        .clk_in  (divider),
        .clk_out (res_clk_int)
    );

    psi_clock_mux u_res_clk_mux (
        .clk0    (res_clk_int),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (result_clock)
    );

    assign res_clk_int_n = !res_clk_int;

    psi_clock_mux u_res_clkn_mux (
        .clk0    (res_clk_int_n),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (ready_clock)
    );

    // forwarded clock, inverted at the leaf of the result registers
    assign res_clk_func = !result_clock;

    // result domain reset
    wire result_rst_n;

    psi_reset_sync u_res_rst (
        .clk        (result_clock),
        .rst_n_in   (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n_out  (result_rst_n)
    );

    // record queue and reply buffer
    // an entry stays until its last beat is launched, so a reply counts as outstanding until then
    reg  [46:0] record_entry [0:3];
    reg  [28:0] reply_entry [0:3];
    reg  [2:0]  record_write;
    reg  [2:0]  reply_write;
    reg  [2:0]  record_read;
    reg  [2:0]  reply_read;

    wire [2:0]  record_count = record_write - record_read;
    wire [2:0]  reply_count = reply_write - reply_read;
    wire        record_full = (record_count == 3'd4);
    wire        reply_full = (reply_count == 3'd4);
    wire        record_push = rec_valid && !soft_rst && !record_full;
    wire        reply_push = rep_valid && !soft_rst && !reply_full;
    wire        reply_room_next = (reply_count + {2'd0, reply_push}) != 3'd4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_write <= 3'd0;
            reply_write <= 3'd0;
            rep_room <= 1'b1;
            rec_drop_inc <= 1'b0;
        end else if (soft_rst) begin
            record_write <= 3'd0;
            reply_write <= 3'd0;
            rep_room <= 1'b1;
            rec_drop_inc <= rec_valid;
        end else begin
            record_write <= record_write + {2'd0, record_push};
            reply_write <= reply_write + {2'd0, reply_push};
            rep_room <= reply_room_next;
            rec_drop_inc <= rec_valid && !record_push;
        end
    end

    // queue storage, clocked only by a push
    wire record_clk;
    wire reply_clk;

    psi_clock_gate u_cg_record (
        .clk         (clk),
        .enable      (record_push),
        .test_enable (test_enable),
        .gclk        (record_clk)
    );

    psi_clock_gate u_cg_reply (
        .clk         (clk),
        .enable      (reply_push),
        .test_enable (test_enable),
        .gclk        (reply_clk)
    );

    always @(posedge record_clk) begin
        if (record_push) begin
            record_entry[record_write[1:0]] <= rec_data[46:0];
        end
    end

    always @(posedge reply_clk) begin
        if (reply_push) begin
            reply_entry[reply_write[1:0]] <= {rep_data[43:32], rep_data[16:0]};
        end
    end

    // ready, sampled on the falling edge of the result clock
    reg ready_sample;

    always @(posedge ready_clock or negedge result_rst_n) begin
        if (!result_rst_n) begin
            ready_sample <= 1'b0;
        end else begin
            ready_sample <= res_ready;
        end
    end

    // serialiser, in the core clock at the edges where the result clock falls
    // the result registers sample offer and offer_byte, which change only at those edges,
    // so the divided clock never samples a core flop in the cycle it changes
    reg        offer;
    reg        offer_reply;
    reg  [2:0] offer_beat;
    reg  [7:0] offer_byte;

    wire       falling_phase = divider;

    // next state for a launched and for a held beat, selected last by ready_sample
    // ready_sample comes from the result clock's tree, which is about 2 ns later than the
    // core clock's, so it drives only the final multiplexers of the serialiser state
    wire       launched = offer && ready_sample;
    wire       finished_if_ready = offer && (offer_beat == 3'd5);
    wire       next_beat_if_ready = offer && !finished_if_ready;
    wire       hold_beat_if_wait = offer && (offer_beat != 3'd0);
    wire       pop_record_if_ready = finished_if_ready && !offer_reply;
    wire       pop_reply_if_ready = finished_if_ready && offer_reply;

    wire [2:0] record_head_if_ready = record_read + {2'd0, pop_record_if_ready};
    wire [2:0] reply_head_if_ready = reply_read + {2'd0, pop_reply_if_ready};
    wire       record_queued_if_ready = (record_write != record_head_if_ready);
    wire       reply_queued_if_ready = (reply_write != reply_head_if_ready);
    wire       record_queued_if_wait = (record_write != record_read);
    wire       reply_queued_if_wait = (reply_write != reply_read);
    wire       choose_record_if_ready = record_queued_if_ready || rec_valid;
    wire       choose_record_if_wait = record_queued_if_wait || rec_valid;
    wire       choose_reply_if_ready = !choose_record_if_ready && !peak_hold && reply_queued_if_ready;
    wire       choose_reply_if_wait = !choose_record_if_wait && !peak_hold && reply_queued_if_wait;

    wire       offer_if_ready = next_beat_if_ready || choose_record_if_ready || choose_reply_if_ready;
    wire       offer_if_wait = hold_beat_if_wait || choose_record_if_wait || choose_reply_if_wait;
    wire       reply_if_ready = next_beat_if_ready ? offer_reply : choose_reply_if_ready;
    wire       reply_if_wait = hold_beat_if_wait ? offer_reply : choose_reply_if_wait;
    wire [2:0] beat_if_ready = next_beat_if_ready ? offer_beat + 3'd1 : 3'd0;
    wire [2:0] beat_if_wait = hold_beat_if_wait ? offer_beat : 3'd0;

    // a record that arrives into an empty queue is offered from the pushed word
    wire [46:0] record_word_if_ready = record_queued_if_ready ? record_entry[record_head_if_ready[1:0]] : rec_data[46:0];
    wire [46:0] record_word_if_wait = record_queued_if_wait ? record_entry[record_read[1:0]] : rec_data[46:0];
    wire [28:0] reply_entry_if_ready = reply_entry[reply_head_if_ready[1:0]];
    wire [28:0] reply_entry_if_wait = reply_entry[reply_read[1:0]];
    wire [47:0] reply_word_if_ready = {4'b1000, reply_entry_if_ready[28:17], 15'd0, reply_entry_if_ready[16:0]};
    wire [47:0] reply_word_if_wait = {4'b1000, reply_entry_if_wait[28:17], 15'd0, reply_entry_if_wait[16:0]};
    wire [47:0] out_word_if_ready = reply_if_ready ? reply_word_if_ready : {1'b0, record_word_if_ready};
    wire [47:0] out_word_if_wait = reply_if_wait ? reply_word_if_wait : {1'b0, record_word_if_wait};

    reg  [7:0] byte_if_ready;
    reg  [7:0] byte_if_wait;

    always @(*) begin
        case (beat_if_ready)
            3'd0: byte_if_ready = out_word_if_ready[47:40];
            3'd1: byte_if_ready = out_word_if_ready[39:32];
            3'd2: byte_if_ready = out_word_if_ready[31:24];
            3'd3: byte_if_ready = out_word_if_ready[23:16];
            3'd4: byte_if_ready = out_word_if_ready[15:8];
            default: byte_if_ready = out_word_if_ready[7:0];
        endcase
    end

    always @(*) begin
        case (beat_if_wait)
            3'd0: byte_if_wait = out_word_if_wait[47:40];
            3'd1: byte_if_wait = out_word_if_wait[39:32];
            3'd2: byte_if_wait = out_word_if_wait[31:24];
            3'd3: byte_if_wait = out_word_if_wait[23:16];
            3'd4: byte_if_wait = out_word_if_wait[15:8];
            default: byte_if_wait = out_word_if_wait[7:0];
        endcase
    end

    wire       offer_next = launched ? offer_if_ready : offer_if_wait;
    wire       reply_next = launched ? reply_if_ready : reply_if_wait;
    wire [2:0] beat_next = launched ? beat_if_ready : beat_if_wait;
    wire [7:0] byte_next = launched ? byte_if_ready : byte_if_wait;
    wire [2:0] record_head_index = launched ? record_head_if_ready : record_read;
    wire [2:0] reply_head_index = launched ? reply_head_if_ready : reply_read;

    // the serialiser is clocked only at the edges where the result clock falls, and during reset
    wire serial_clk;

    psi_clock_gate u_cg_serial (
        .clk         (clk),
        .enable      (falling_phase | !rst_n),
        .test_enable (test_enable),
        .gclk        (serial_clk)
    );

    always @(posedge serial_clk or negedge rst_n) begin
        if (!rst_n) begin
            offer <= 1'b0;
            offer_reply <= 1'b0;
            offer_beat <= 3'd0;
            record_read <= 3'd0;
            reply_read <= 3'd0;
        end else if (falling_phase) begin
            if (soft_rst) begin
                offer <= 1'b0;
                offer_reply <= 1'b0;
                offer_beat <= 3'd0;
                record_read <= 3'd0;
                reply_read <= 3'd0;
            end else begin
                offer <= offer_next;
                offer_reply <= reply_next;
                offer_beat <= beat_next;
                record_read <= record_head_index;
                reply_read <= reply_head_index;
            end
        end
    end

    always @(posedge serial_clk) begin
        if (falling_phase) begin
            offer_byte <= byte_next;
        end
    end

    // result registers, a beat for edge n leaves only when ready after edge n - 2 was high
    always @(posedge result_clock or negedge result_rst_n) begin
        if (!result_rst_n) begin
            res_valid_func <= 1'b0;
            res_data_func <= 8'd0;
        end else begin
            res_valid_func <= offer && ready_sample;
            res_data_func <= offer_byte;
        end
    end

endmodule
