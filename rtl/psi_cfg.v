module psi_cfg #(
  parameter FILTER_TAPS = 5
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        test_enable,

  input  wire        pkt_valid,
  input  wire [31:0] pkt_data,

  output reg  [15:0] threshold,
  output reg  [9:0]  mod_min,
  output reg  [3:0]  amp_shift,
  output reg         tilt_mode,
  output wire [39:0] vcoef,
  output wire [89:0] hcoef,

  output reg         frame_start,
  output reg         frame_end,
  output reg         mbist_start,
  output wire        rst_pipe,
  output wire        rst_rx,
  output wire        rst_tx,
  output wire        rst_any,
  input  wire        line_active,

  input  wire        pix_drop_inc,
  input  wire        rec_drop_inc,
  input  wire        sup_inc,
  input  wire        framing_err,
  input  wire        fifo_ovf,
  input  wire        pipeline_busy,
  input  wire        flush_busy,
  input  wire        aligned,
  input  wire [15:0] line_count,
  input  wire [15:0] frame_count,
  input  wire        mbist_busy,
  input  wire        mbist_done,
  input  wire        mbist_pass,
  input  wire [6:0]  mbist_fail,
  input  wire [8:0]  mbist_addr,
  input  wire        mbist_refused,

  output wire        rep_valid,
  output wire [47:0] rep_data,
  input  wire        rep_room
);

  localparam [15:0] CHIP_ID = 16'hC0B5;

  localparam [7:0] ADDR_ID          = 8'h00;
  localparam [7:0] ADDR_CONTROL     = 8'h01;
  localparam [7:0] ADDR_STATUS      = 8'h02;
  localparam [7:0] ADDR_MBIST_FAIL  = 8'h03;
  localparam [7:0] ADDR_MBIST_ADDR  = 8'h04;
  localparam [7:0] ADDR_DROP_PIXELS = 8'h05;
  localparam [7:0] ADDR_DROP_RECORD = 8'h06;
  localparam [7:0] ADDR_SUPPRESSED  = 8'h07;
  localparam [7:0] ADDR_LINE_COUNT  = 8'h08;
  localparam [7:0] ADDR_FRAME_COUNT = 8'h09;
  localparam [7:0] ADDR_THRESHOLD   = 8'h10;
  localparam [7:0] ADDR_MOD_MIN     = 8'h11;
  localparam [7:0] ADDR_AMP_SHIFT   = 8'h12;
  localparam [7:0] ADDR_TILT_MODE   = 8'h13;
  localparam [7:0] ADDR_VCOEF       = 8'h20;
  localparam [7:0] ADDR_HCOEF       = 8'h28;

  localparam [3:0] OP_WRITE = 4'd1;
  localparam [3:0] OP_READ  = 4'd2;

  localparam [39:0] VCOEF_RESET = {8'd8, 8'd32, 8'd48, 8'd32, 8'd8};

  // reset taps for 5 and 9 taps: the 7-tap set trimmed or padded with zeros
  localparam [89:0] HCOEF_RESET_5 = {40'd0, 10'h3E0, 10'h010, 10'h040, 10'h010, 10'h3E0};
  localparam [89:0] HCOEF_RESET_7 = {20'd0, 10'h3F0, 10'h3E0, 10'h010, 10'h040, 10'h010, 10'h3E0, 10'h3F0};
  localparam [89:0] HCOEF_RESET_9 = {10'h000, 10'h3F0, 10'h3E0, 10'h010, 10'h040, 10'h010, 10'h3E0, 10'h3F0, 10'h000};
  localparam [89:0] HCOEF_RESET = (FILTER_TAPS == 5) ? HCOEF_RESET_5 :
                                  (FILTER_TAPS == 9) ? HCOEF_RESET_9 :
                                  HCOEF_RESET_7;

  // packet fields
  wire [3:0]  pkt_op   = pkt_data[31:28];
  wire [3:0]  pkt_tag  = pkt_data[27:24];
  wire [7:0]  pkt_addr = pkt_data[23:16];
  wire [15:0] pkt_word = pkt_data[15:0];

  wire is_write  = pkt_valid & (pkt_op == OP_WRITE);
  wire is_read   = pkt_valid & (pkt_op == OP_READ);
  wire is_bad_op = pkt_valid & (pkt_op != OP_WRITE) & (pkt_op != OP_READ);

  // address decode
  wire in_status_block = (pkt_addr <= ADDR_FRAME_COUNT);
  wire in_shadow_block = (pkt_addr >= ADDR_THRESHOLD) & (pkt_addr <= ADDR_TILT_MODE);
  wire in_vcoef_block  = (pkt_addr >= ADDR_VCOEF) & (pkt_addr < ADDR_VCOEF + 8'd5);
  wire in_hcoef_block  = (pkt_addr >= ADDR_HCOEF) & (pkt_addr < ADDR_HCOEF + FILTER_TAPS[7:0]);
  wire addr_mapped     = in_status_block | in_shadow_block | in_vcoef_block | in_hcoef_block;

  wire addr_read_only = (pkt_addr == ADDR_ID) |
                        (pkt_addr == ADDR_MBIST_FAIL) |
                        (pkt_addr == ADDR_MBIST_ADDR) |
                        (pkt_addr == ADDR_LINE_COUNT) |
                        (pkt_addr == ADDR_FRAME_COUNT);

  wire write_bad = is_write & ~(addr_mapped & ~addr_read_only);

  // commands act in the packet's own cycle, so the receiver reset stops the word behind it
  wire control_write = is_write & (pkt_addr == ADDR_CONTROL);

  // every other packet is served a cycle later from a registered decode, in arrival order
  // a read that arrives during a transmitter reset is dropped here, so the last reset cycle also refuses it
  reg        req_read;
  reg        req_error;
  reg [3:0]  req_tag;
  reg [7:0]  req_addr;
  reg [15:0] req_word;
  reg        req_mapped;
  reg        req_vcoef;
  reg        req_hcoef;
  reg        write_status;
  reg        write_pixels;
  reg        write_records;
  reg        write_suppressed;
  reg        write_threshold;
  reg        write_mod_min;
  reg        write_amp_shift;
  reg        write_tilt_mode;
  reg [4:0]  write_vcoef;
  reg [FILTER_TAPS-1:0] write_hcoef;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_read         <= 1'b0;
      req_error        <= 1'b0;
      write_status     <= 1'b0;
      write_pixels     <= 1'b0;
      write_records    <= 1'b0;
      write_suppressed <= 1'b0;
      write_threshold  <= 1'b0;
      write_mod_min    <= 1'b0;
      write_amp_shift  <= 1'b0;
      write_tilt_mode  <= 1'b0;
    end else begin
      req_read         <= is_read & ~rst_tx;
      req_error        <= is_bad_op | write_bad;
      write_status     <= is_write & (pkt_addr == ADDR_STATUS);
      write_pixels     <= is_write & (pkt_addr == ADDR_DROP_PIXELS);
      write_records    <= is_write & (pkt_addr == ADDR_DROP_RECORD);
      write_suppressed <= is_write & (pkt_addr == ADDR_SUPPRESSED);
      write_threshold  <= is_write & (pkt_addr == ADDR_THRESHOLD);
      write_mod_min    <= is_write & (pkt_addr == ADDR_MOD_MIN);
      write_amp_shift  <= is_write & (pkt_addr == ADDR_AMP_SHIFT);
      write_tilt_mode  <= is_write & (pkt_addr == ADDR_TILT_MODE);
    end
  end

  integer k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_vcoef <= 5'd0;
      write_hcoef <= {FILTER_TAPS{1'b0}};
    end else begin
      for (k = 0; k < 5; k = k + 1)
        write_vcoef[k] <= is_write & (pkt_addr == ADDR_VCOEF + k[7:0]);
      for (k = 0; k < FILTER_TAPS; k = k + 1)
        write_hcoef[k] <= is_write & (pkt_addr == ADDR_HCOEF + k[7:0]);
    end
  end

  // request fields, clocked only by a packet; the flags above say when they are read
  wire request_clk;

  psi_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (pkt_valid),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always @(posedge request_clk) begin
    req_tag    <= pkt_tag;
    req_addr   <= pkt_addr;
    req_word   <= pkt_word;
    req_mapped <= addr_mapped;
    req_vcoef  <= in_vcoef_block;
    req_hcoef  <= in_hcoef_block;
  end

  // register bank, clocked only in the cycle after a write to it
  // every gate over flip-flops with a reset is also open during the reset, which then clocks in the reset value too
  wire write_bank = write_threshold |
                    write_mod_min |
                    write_amp_shift |
                    write_tilt_mode |
                    (|write_vcoef) |
                    (|write_hcoef) |
                    !rst_n;
  wire bank_clk;

  psi_clock_gate u_cg_bank (
    .clk         (clk),
    .enable      (write_bank),
    .test_enable (test_enable),
    .gclk        (bank_clk)
  );

  // shadow registers
  always @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'h0100;
      mod_min   <= 10'h010;
      amp_shift <= 4'h8;
      tilt_mode <= 1'b0;
    end else begin
      if (write_threshold)
        threshold <= req_word;
      if (write_mod_min)
        mod_min <= req_word[9:0];
      if (write_amp_shift)
        amp_shift <= req_word[3:0];
      if (write_tilt_mode)
        tilt_mode <= req_word[0];
    end
  end

  // filter coefficients
  genvar j;
  generate
    for (j = 0; j < 5; j = j + 1) begin : g_vcoef
      reg [7:0] value;

      always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n)
          value <= VCOEF_RESET[8*j +: 8];
        else if (write_vcoef[j])
          value <= req_word[7:0];
      end

      assign vcoef[8*j +: 8] = value;
    end

    for (j = 0; j < 9; j = j + 1) begin : g_hcoef
      if (j < FILTER_TAPS) begin : g_tap
        reg [9:0] value;

        always @(posedge bank_clk or negedge rst_n) begin
          if (!rst_n)
            value <= HCOEF_RESET[10*j +: 10];
          else if (write_hcoef[j])
            value <= req_word[9:0];
        end

        assign hcoef[10*j +: 10] = value;
      end else begin : g_absent
        assign hcoef[10*j +: 10] = 10'd0;
      end
    end
  endgenerate

  // sticky status flags
  wire clear_mbist_done    = write_status & req_word[1];
  wire clear_mbist_refused = write_status & req_word[3];
  wire clear_packet_error  = write_status & req_word[4];
  wire clear_read_overflow = write_status & req_word[5];
  wire clear_framing       = write_status & req_word[6];
  wire clear_fifo_overflow = write_status & req_word[7];
  wire overflow_set        = req_read & ~rep_room & ~rst_tx;

  reg flag_mbist_done;
  reg flag_mbist_refused;
  reg flag_packet_error;
  reg flag_read_overflow;
  reg flag_framing;
  reg flag_fifo_overflow;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_mbist_done    <= 1'b0;
      flag_mbist_refused <= 1'b0;
      flag_packet_error  <= 1'b0;
      flag_read_overflow <= 1'b0;
      flag_framing       <= 1'b0;
      flag_fifo_overflow <= 1'b0;
    end else begin
      flag_mbist_done    <= mbist_done | (flag_mbist_done & ~clear_mbist_done);
      flag_mbist_refused <= mbist_refused | (flag_mbist_refused & ~clear_mbist_refused);
      flag_packet_error  <= req_error | (flag_packet_error & ~clear_packet_error);
      flag_read_overflow <= overflow_set | (flag_read_overflow & ~clear_read_overflow);
      flag_framing       <= framing_err | (flag_framing & ~clear_framing);
      flag_fifo_overflow <= fifo_ovf | (flag_fifo_overflow & ~clear_fifo_overflow);
    end
  end

  wire [15:0] status_value = {5'd0,
                              pipeline_busy,
                              aligned,
                              flush_busy,
                              flag_fifo_overflow,
                              flag_framing,
                              flag_read_overflow,
                              flag_packet_error,
                              flag_mbist_refused,
                              mbist_pass,
                              flag_mbist_done,
                              mbist_busy};

  // saturating event counters
  reg [15:0] dropped_pixels;
  reg [15:0] dropped_records;
  reg [15:0] suppressed_peaks;

  // counters, clocked only by an event or a write to one of them
  wire count_enable = write_pixels |
                      write_records |
                      write_suppressed |
                      pix_drop_inc |
                      rec_drop_inc |
                      sup_inc |
                      !rst_n;
  wire count_clk;

  psi_clock_gate u_cg_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  // a write clears a counter, and an event in the same cycle is kept as the first count
  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      dropped_pixels <= 16'd0;
    else if (write_pixels)
      dropped_pixels <= {15'd0, pix_drop_inc};
    else if (pix_drop_inc && dropped_pixels != 16'hFFFF)
      dropped_pixels <= dropped_pixels + 16'd1;
  end

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      dropped_records <= 16'd0;
    else if (write_records)
      dropped_records <= {15'd0, rec_drop_inc};
    else if (rec_drop_inc && dropped_records != 16'hFFFF)
      dropped_records <= dropped_records + 16'd1;
  end

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      suppressed_peaks <= 16'd0;
    else if (write_suppressed)
      suppressed_peaks <= {15'd0, sup_inc};
    else if (sup_inc && suppressed_peaks != 16'hFFFF)
      suppressed_peaks <= suppressed_peaks + 16'd1;
  end

  // soft reset timers
  // a receiver or transmitter reset that cuts a line also resets the pipeline, which drops the cut pass
  wire pipe_request = control_write & (pkt_word[4] | ((pkt_word[5] | pkt_word[6]) & line_active));

  reg       pipe_active;
  reg [3:0] pipe_count;
  reg       rx_active;
  reg [3:0] rx_count;
  reg       tx_active;
  reg [3:0] tx_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_active <= 1'b0;
      pipe_count  <= 4'd0;
    end else if (pipe_request) begin
      pipe_active <= 1'b1;
      pipe_count  <= 4'd15;
    end else if (pipe_active) begin
      pipe_active <= (pipe_count != 4'd0);
      pipe_count  <= pipe_count - 4'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
      rx_count  <= 4'd0;
    end else if (control_write && pkt_word[5]) begin
      rx_active <= 1'b1;
      rx_count  <= 4'd15;
    end else if (rx_active) begin
      rx_active <= (rx_count != 4'd0);
      rx_count  <= rx_count - 4'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_active <= 1'b0;
      tx_count  <= 4'd0;
    end else if (control_write && pkt_word[6]) begin
      tx_active <= 1'b1;
      tx_count  <= 4'd15;
    end else if (tx_active) begin
      tx_active <= (tx_count != 4'd0);
      tx_count  <= tx_count - 4'd1;
    end
  end

  // the union of the three, in a flip-flop of its own with a short net to the pixel input
  wire pipe_next = pipe_request | (pipe_active & (pipe_count != 4'd0));
  wire rx_next   = (control_write & pkt_word[5]) | (rx_active & (rx_count != 4'd0));
  wire tx_next   = (control_write & pkt_word[6]) | (tx_active & (tx_count != 4'd0));

  reg any_active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      any_active <= 1'b0;
    else
      any_active <= pipe_next | rx_next | tx_next;
  end

  // scan shift would otherwise fire soft resets from shifted data
  assign rst_pipe = pipe_active & ~test_mode;
  assign rst_rx   = rx_active & ~test_mode;
  assign rst_tx   = tx_active & ~test_mode;
  assign rst_any  = any_active & ~test_mode;

  // command bits in CONTROL order
  reg pend_mbist;
  reg pend_end;
  reg pend_start;

  wire resets_idle = ~pipe_active & ~rx_active & ~tx_active;
  wire issue_mbist = resets_idle & pend_mbist;
  wire issue_end   = resets_idle & ~pend_mbist & pend_end;
  wire issue_start = resets_idle & ~pend_mbist & ~pend_end & pend_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_mbist  <= 1'b0;
      pend_end    <= 1'b0;
      pend_start  <= 1'b0;
      mbist_start <= 1'b0;
      frame_end   <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      pend_mbist  <= (pend_mbist & ~issue_mbist) | (control_write & pkt_word[2]);
      pend_end    <= (pend_end & ~issue_end) | (control_write & pkt_word[1]);
      pend_start  <= (pend_start & ~issue_start) | (control_write & pkt_word[0]);
      mbist_start <= issue_mbist;
      frame_end   <= issue_end;
      frame_start <= issue_start;
    end
  end

  // register read
  wire [3:0] hcoef_index = req_addr[3:0] - 4'd8;
  wire [7:0] vcoef_read  = vcoef[8*req_addr[2:0] +: 8];
  wire [9:0] hcoef_read  = hcoef[10*hcoef_index +: 10];

  reg [15:0] read_value;

  always @(*) begin
    case (req_addr)
      ADDR_ID:          read_value = CHIP_ID;
      ADDR_STATUS:      read_value = status_value;
      ADDR_MBIST_FAIL:  read_value = {9'd0, mbist_fail};
      ADDR_MBIST_ADDR:  read_value = {7'd0, mbist_addr};
      ADDR_DROP_PIXELS: read_value = dropped_pixels;
      ADDR_DROP_RECORD: read_value = dropped_records;
      ADDR_SUPPRESSED:  read_value = suppressed_peaks;
      ADDR_LINE_COUNT:  read_value = line_count;
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_THRESHOLD:   read_value = threshold;
      ADDR_MOD_MIN:     read_value = {6'd0, mod_min};
      ADDR_AMP_SHIFT:   read_value = {12'd0, amp_shift};
      ADDR_TILT_MODE:   read_value = {15'd0, tilt_mode};
      default:          read_value = 16'd0;
    endcase
    if (req_vcoef)
      read_value = {{8{vcoef_read[7]}}, vcoef_read};
    if (req_hcoef)
      read_value = {{6{hcoef_read[9]}}, hcoef_read};
  end

  // the reply is pushed in the cycle after its read, so rep_room already counts every earlier read
  assign rep_valid = req_read & rep_room & ~rst_tx;
  assign rep_data  = {1'b1, 3'd0, req_tag, req_addr, 15'd0, ~req_mapped, read_value};

endmodule
