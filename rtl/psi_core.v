module psi_core #(
  parameter FILTER_TAPS = 5
) (
  input  wire        pix_clk,
  input  wire [31:0] pix_data,
  input  wire        pix_valid,
  input  wire        pix_packet,
  output wire        res_clk,
  output wire [7:0]  res_data,
  output wire        res_valid,
  input  wire        res_ready,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode
);

  // test controls
  wire test_enable = scan_en | test_mode;

  // pixel clock, replaced by the core clock in test mode
  wire pix_clock;

  psi_clock_mux u_pix_clk_mux (
    .clk0    (pix_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (pix_clock)
  );

  // resets
  wire core_rst_n;
  wire pix_rst_n;
  wire rst_pipe;
  wire rst_rx;
  wire rst_tx;
  wire rst_any;
  wire line_active;

  psi_reset_sync u_rst_core (
    .clk        (core_clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  // the receiver reset also clears the pixel side of the fifo
  wire pix_rst_request_n = rst_n & ~rst_rx;

  psi_reset_sync u_rst_pix (
    .clk        (pix_clock),
    .rst_n_in   (pix_rst_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (pix_rst_n)
  );

  // receiver
  wire        pkt_valid;
  wire [31:0] pkt_data;
  wire        px_valid;
  wire [31:0] px_data;
  wire        px_gap;
  wire        fifo_ovf;

  psi_rx u_rx (
    .pix_clk    (pix_clock),
    .pix_rst_n  (pix_rst_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_packet (pix_packet),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .soft_rst   (rst_rx),
    .test_enable (test_enable),
    .pkt_valid  (pkt_valid),
    .pkt_data   (pkt_data),
    .px_valid   (px_valid),
    .px_data    (px_data),
    .px_gap     (px_gap),
    .fifo_ovf   (fifo_ovf)
  );

  // registers and commands
  wire [15:0] threshold;
  wire [9:0]  mod_min;
  wire [3:0]  amp_shift;
  wire        tilt_mode;
  wire [39:0] vcoef;
  wire [89:0] hcoef;
  wire        frame_start;
  wire        frame_end;
  wire        mbist_start;
  wire        pix_drop_inc;
  wire        rec_drop_inc;
  wire        sup_inc;
  wire        framing_err;
  wire        pipeline_busy;
  wire        flush_busy;
  wire        aligned;
  wire [15:0] line_count;
  wire [15:0] frame_count;
  wire        mbist_active;
  wire        mbist_busy;
  wire        mbist_done;
  wire        mbist_pass;
  wire [6:0]  mbist_fail;
  wire [8:0]  mbist_addr;
  wire        mbist_refused;
  wire        mbist_end;
  wire        rep_valid;
  wire [47:0] rep_data;
  wire        rep_room;

  psi_cfg #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_cfg (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .test_enable   (test_enable),
    .pkt_valid     (pkt_valid),
    .pkt_data      (pkt_data),
    .threshold     (threshold),
    .mod_min       (mod_min),
    .amp_shift     (amp_shift),
    .tilt_mode     (tilt_mode),
    .vcoef         (vcoef),
    .hcoef         (hcoef),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .mbist_start   (mbist_start),
    .rst_pipe      (rst_pipe),
    .rst_rx        (rst_rx),
    .rst_tx        (rst_tx),
    .rst_any       (rst_any),
    .line_active   (line_active),
    .pix_drop_inc  (pix_drop_inc),
    .rec_drop_inc  (rec_drop_inc),
    .sup_inc       (sup_inc),
    .framing_err   (framing_err),
    .fifo_ovf      (fifo_ovf),
    .pipeline_busy (pipeline_busy),
    .flush_busy    (flush_busy),
    .aligned       (aligned),
    .line_count    (line_count),
    .frame_count   (frame_count),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_fail    (mbist_fail),
    .mbist_addr    (mbist_addr),
    .mbist_refused (mbist_refused),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .rep_room      (rep_room)
  );

  // slot streams between the pipeline units
  wire        slot_valid;
  wire [9:0]  slot_x;
  wire [12:0] slot_line;
  wire [2:0]  slot_flush;
  wire [2:0]  slot_frame;
  wire [31:0] slot_pixel;

  wire        ph_valid;
  wire [9:0]  ph_x;
  wire [12:0] ph_line;
  wire [2:0]  ph_flush;
  wire [2:0]  ph_frame;
  wire [11:0] ph_phase;
  wire [9:0]  ph_mod;

  wire        qa_valid;
  wire [9:0]  qa_x;
  wire [12:0] qa_line;
  wire [2:0]  qa_flush;
  wire [2:0]  qa_frame;
  wire [11:0] qa_phase;
  wire [13:0] qa_score;

  wire        uw_valid;
  wire [9:0]  uw_x;
  wire [12:0] uw_line;
  wire [2:0]  uw_flush;
  wire [2:0]  uw_frame;
  wire [17:0] uw_height;
  wire        uw_sum_valid;
  wire [27:0] uw_s0;
  wire [37:0] uw_s1;

  wire        ti_valid;
  wire [9:0]  ti_x;
  wire [12:0] ti_line;
  wire [2:0]  ti_flush;
  wire [2:0]  ti_frame;
  wire [15:0] ti_res;

  wire        fi_valid;
  wire [9:0]  fi_x;
  wire [12:0] fi_line;
  wire [2:0]  fi_flush;
  wire [2:0]  fi_frame;
  wire [15:0] fi_amp;

  wire        rec_valid;
  wire [47:0] rec_data;
  wire        peak_hold;

  wire phase_busy;
  wire quality_busy;
  wire unwrap_busy;
  wire tilt_busy;
  wire filter_busy;
  wire peak_busy;

  wire pipe_busy = phase_busy |
                   quality_busy |
                   unwrap_busy |
                   tilt_busy |
                   filter_busy |
                   peak_busy;

  wire pipe_idle;

  // every soft reset leaves the receiver unaligned, so a transmitter reset also drops the line alignment
  wire alignment_rst = rst_rx | rst_tx;

  // line alignment and passes
  psi_frame u_frame (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .soft_rst_rx   (rst_rx),
    .soft_rst_align (alignment_rst),
    .soft_rst_pipe (rst_pipe),
    .soft_rst_any  (rst_any),
    .test_enable   (test_enable),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_gap        (px_gap),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .mbist_active  (mbist_active),
    .mbist_end     (mbist_end),
    .pipe_busy     (pipe_busy),
    .slot_valid    (slot_valid),
    .slot_x        (slot_x),
    .slot_line     (slot_line),
    .slot_flush    (slot_flush),
    .slot_frame    (slot_frame),
    .slot_pixel    (slot_pixel),
    .pix_drop_inc  (pix_drop_inc),
    .framing_err   (framing_err),
    .flush_busy    (flush_busy),
    .aligned       (aligned),
    .line_count    (line_count),
    .frame_count   (frame_count),
    .pipeline_busy (pipeline_busy),
    .pipe_idle     (pipe_idle),
    .line_active   (line_active)
  );

  // clock gates near the root
  // a unit's clock also runs through a soft reset, which acts synchronously, and while the memory test owns its macros
  wire phase_clk;
  wire quality_clk;
  wire unwrap_clk;
  wire tilt_clk;
  wire filter_clk;
  wire peak_clk;
  wire mbist_clk;

  wire phase_enable   = slot_valid | phase_busy | rst_pipe;
  wire quality_enable = ph_valid | quality_busy | rst_pipe | mbist_active;
  wire unwrap_enable  = qa_valid | unwrap_busy | rst_pipe | mbist_active;
  wire tilt_enable    = uw_valid | uw_sum_valid | tilt_busy | rst_pipe;
  wire filter_enable  = ti_valid | filter_busy | rst_pipe | mbist_active;
  wire peak_enable    = fi_valid | peak_busy | rst_pipe;

  // the test controller's own pulses need one more edge to fall
  wire mbist_enable   = mbist_start | mbist_busy | mbist_done | mbist_refused;

  psi_clock_gate u_cg_phase (
    .clk         (core_clk),
    .enable      (phase_enable),
    .test_enable (test_enable),
    .gclk        (phase_clk)
  );

  psi_clock_gate u_cg_quality (
    .clk         (core_clk),
    .enable      (quality_enable),
    .test_enable (test_enable),
    .gclk        (quality_clk)
  );

  psi_clock_gate u_cg_unwrap (
    .clk         (core_clk),
    .enable      (unwrap_enable),
    .test_enable (test_enable),
    .gclk        (unwrap_clk)
  );

  psi_clock_gate u_cg_tilt (
    .clk         (core_clk),
    .enable      (tilt_enable),
    .test_enable (test_enable),
    .gclk        (tilt_clk)
  );

  psi_clock_gate u_cg_filter (
    .clk         (core_clk),
    .enable      (filter_enable),
    .test_enable (test_enable),
    .gclk        (filter_clk)
  );

  psi_clock_gate u_cg_peak (
    .clk         (core_clk),
    .enable      (peak_enable),
    .test_enable (test_enable),
    .gclk        (peak_clk)
  );

  psi_clock_gate u_cg_mbist (
    .clk         (core_clk),
    .enable      (mbist_enable),
    .test_enable (test_enable),
    .gclk        (mbist_clk)
  );

  // phase and modulation
  psi_phase u_phase (
    .clk        (phase_clk),
    .rst_n      (core_rst_n),
    .soft_rst   (rst_pipe),
    .slot_valid (slot_valid),
    .slot_x     (slot_x),
    .slot_line  (slot_line),
    .slot_flush (slot_flush),
    .slot_frame (slot_frame),
    .slot_pixel (slot_pixel),
    .ph_valid   (ph_valid),
    .ph_x       (ph_x),
    .ph_line    (ph_line),
    .ph_flush   (ph_flush),
    .ph_frame   (ph_frame),
    .ph_phase   (ph_phase),
    .ph_mod     (ph_mod),
    .busy       (phase_busy)
  );

  // quality score and its two line memories
  wire        pm0_men;
  wire        pm0_wen;
  wire        pm0_ren;
  wire [8:0]  pm0_addr;
  wire [63:0] pm0_din;
  wire [63:0] pm0_dout;
  wire [63:0] pm0_q;

  wire        pm1_men;
  wire        pm1_wen;
  wire        pm1_ren;
  wire [8:0]  pm1_addr;
  wire [63:0] pm1_din;
  wire [63:0] pm1_dout;
  wire [63:0] pm1_q;

  psi_quality u_quality (
    .clk          (quality_clk),
    .rst_n        (core_rst_n),
    .soft_rst     (rst_pipe),
    .mod_min      (mod_min),
    .ph_valid     (ph_valid),
    .ph_x         (ph_x),
    .ph_line      (ph_line),
    .ph_flush     (ph_flush),
    .ph_frame     (ph_frame),
    .ph_phase     (ph_phase),
    .ph_mod       (ph_mod),
    .pm0_men      (pm0_men),
    .pm0_wen      (pm0_wen),
    .pm0_ren      (pm0_ren),
    .pm0_addr     (pm0_addr),
    .pm0_din      (pm0_din),
    .pm0_dout     (pm0_dout),
    .pm0_q        (pm0_q),
    .pm1_men      (pm1_men),
    .pm1_wen      (pm1_wen),
    .pm1_ren      (pm1_ren),
    .pm1_addr     (pm1_addr),
    .pm1_din      (pm1_din),
    .pm1_dout     (pm1_dout),
    .pm1_q        (pm1_q),
    .qa_valid     (qa_valid),
    .qa_x         (qa_x),
    .qa_line      (qa_line),
    .qa_flush     (qa_flush),
    .qa_frame     (qa_frame),
    .qa_phase     (qa_phase),
    .qa_score     (qa_score),
    .busy         (quality_busy)
  );

  // unwrapping and the previous unwrapped line
  wire        uw_men;
  wire        uw_wen;
  wire        uw_ren;
  wire [8:0]  uw_addr;
  wire [63:0] uw_din;
  wire [63:0] uw_dout;
  wire [63:0] uw_q;

  psi_unwrap u_unwrap (
    .clk          (unwrap_clk),
    .rst_n        (core_rst_n),
    .soft_rst     (rst_pipe),
    .qa_valid     (qa_valid),
    .qa_x         (qa_x),
    .qa_line      (qa_line),
    .qa_flush     (qa_flush),
    .qa_frame     (qa_frame),
    .qa_phase     (qa_phase),
    .qa_score     (qa_score),
    .uw_men       (uw_men),
    .uw_wen       (uw_wen),
    .uw_ren       (uw_ren),
    .uw_addr      (uw_addr),
    .uw_din       (uw_din),
    .uw_dout      (uw_dout),
    .uw_q         (uw_q),
    .uw_valid     (uw_valid),
    .uw_x         (uw_x),
    .uw_line      (uw_line),
    .uw_flush     (uw_flush),
    .uw_frame     (uw_frame),
    .uw_height    (uw_height),
    .uw_sum_valid (uw_sum_valid),
    .uw_s0        (uw_s0),
    .uw_s1        (uw_s1),
    .busy         (unwrap_busy)
  );

  // tilt removal
  psi_tilt u_tilt (
    .clk          (tilt_clk),
    .rst_n        (core_rst_n),
    .soft_rst     (rst_pipe),
    .tilt_mode    (tilt_mode),
    .uw_valid     (uw_valid),
    .uw_x         (uw_x),
    .uw_line      (uw_line),
    .uw_flush     (uw_flush),
    .uw_frame     (uw_frame),
    .uw_height    (uw_height),
    .uw_sum_valid (uw_sum_valid),
    .uw_s0        (uw_s0),
    .uw_s1        (uw_s1),
    .ti_valid     (ti_valid),
    .ti_x         (ti_x),
    .ti_line      (ti_line),
    .ti_flush     (ti_flush),
    .ti_frame     (ti_frame),
    .ti_res       (ti_res),
    .busy         (tilt_busy)
  );

  // matched filter and its four residual lines
  wire        hl0_men;
  wire        hl0_wen;
  wire        hl0_ren;
  wire [8:0]  hl0_addr;
  wire [31:0] hl0_din;
  wire [31:0] hl0_dout;
  wire [31:0] hl0_q;

  wire        hl1_men;
  wire        hl1_wen;
  wire        hl1_ren;
  wire [8:0]  hl1_addr;
  wire [31:0] hl1_din;
  wire [31:0] hl1_dout;
  wire [31:0] hl1_q;

  wire        hl2_men;
  wire        hl2_wen;
  wire        hl2_ren;
  wire [8:0]  hl2_addr;
  wire [31:0] hl2_din;
  wire [31:0] hl2_dout;
  wire [31:0] hl2_q;

  wire        hl3_men;
  wire        hl3_wen;
  wire        hl3_ren;
  wire [8:0]  hl3_addr;
  wire [31:0] hl3_din;
  wire [31:0] hl3_dout;
  wire [31:0] hl3_q;

  psi_filter #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_filter (
    .clk          (filter_clk),
    .rst_n        (core_rst_n),
    .soft_rst     (rst_pipe),
    .mbist_active (mbist_active),
    .vcoef        (vcoef),
    .hcoef        (hcoef),
    .amp_shift    (amp_shift),
    .ti_valid     (ti_valid),
    .ti_x         (ti_x),
    .ti_line      (ti_line),
    .ti_flush     (ti_flush),
    .ti_frame     (ti_frame),
    .ti_res       (ti_res),
    .hl0_men      (hl0_men),
    .hl0_wen      (hl0_wen),
    .hl0_ren      (hl0_ren),
    .hl0_addr     (hl0_addr),
    .hl0_din      (hl0_din),
    .hl0_dout     (hl0_dout),
    .hl0_q        (hl0_q),
    .hl1_men      (hl1_men),
    .hl1_wen      (hl1_wen),
    .hl1_ren      (hl1_ren),
    .hl1_addr     (hl1_addr),
    .hl1_din      (hl1_din),
    .hl1_dout     (hl1_dout),
    .hl1_q        (hl1_q),
    .hl2_men      (hl2_men),
    .hl2_wen      (hl2_wen),
    .hl2_ren      (hl2_ren),
    .hl2_addr     (hl2_addr),
    .hl2_din      (hl2_din),
    .hl2_dout     (hl2_dout),
    .hl2_q        (hl2_q),
    .hl3_men      (hl3_men),
    .hl3_wen      (hl3_wen),
    .hl3_ren      (hl3_ren),
    .hl3_addr     (hl3_addr),
    .hl3_din      (hl3_din),
    .hl3_dout     (hl3_dout),
    .hl3_q        (hl3_q),
    .fi_valid     (fi_valid),
    .fi_x         (fi_x),
    .fi_line      (fi_line),
    .fi_flush     (fi_flush),
    .fi_frame     (fi_frame),
    .fi_amp       (fi_amp),
    .busy         (filter_busy)
  );

  // peaks and records
  psi_peak u_peak (
    .clk       (peak_clk),
    .rst_n     (core_rst_n),
    .soft_rst  (rst_pipe),
    .threshold (threshold),
    .fi_valid  (fi_valid),
    .fi_x      (fi_x),
    .fi_line   (fi_line),
    .fi_flush  (fi_flush),
    .fi_frame  (fi_frame),
    .fi_amp    (fi_amp),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .peak_hold (peak_hold),
    .sup_inc   (sup_inc),
    .busy      (peak_busy)
  );

  // memory test controller
  wire       bist_en;
  wire       bist_men;
  wire       bist_wen;
  wire       bist_ren;
  wire [8:0] bist_addr;
  wire       pattern_even;
  wire       pattern_odd;
  wire       compare;
  wire       expect_even;
  wire       expect_odd;
  wire [6:0] collar_fail;

  psi_mbist u_mbist (
    .clk           (mbist_clk),
    .rst_n         (core_rst_n),
    .mbist_start   (mbist_start),
    .pipe_idle     (pipe_idle),
    .mbist_active  (mbist_active),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_fail    (mbist_fail),
    .mbist_addr    (mbist_addr),
    .mbist_refused (mbist_refused),
    .mbist_end     (mbist_end),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .pattern_even  (pattern_even),
    .pattern_odd   (pattern_odd),
    .compare       (compare),
    .expect_even   (expect_even),
    .expect_odd    (expect_odd),
    .collar_fail   (collar_fail)
  );

  // macro u_pm0
  wire        pm0_bist_en;
  wire        pm0_bist_men;
  wire        pm0_bist_wen;
  wire        pm0_bist_ren;
  wire [8:0]  pm0_bist_addr;
  wire [63:0] pm0_bist_din;

  psi_mbist_collar #(
    .WIDTH (64)
  ) u_collar_pm0 (
    .clk            (mbist_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .pattern_even   (pattern_even),
    .pattern_odd    (pattern_odd),
    .compare        (compare),
    .expect_even    (expect_even),
    .expect_odd     (expect_odd),
    .sram_bist_en   (pm0_bist_en),
    .sram_bist_men  (pm0_bist_men),
    .sram_bist_wen  (pm0_bist_wen),
    .sram_bist_ren  (pm0_bist_ren),
    .sram_bist_addr (pm0_bist_addr),
    .sram_bist_din  (pm0_bist_din),
    .read_data      (pm0_q),
    .fail           (collar_fail[0])
  );

  psi_sram_512x64 u_pm0 (
    .clk       (quality_clk),
    .men       (pm0_men),
    .wen       (pm0_wen),
    .ren       (pm0_ren),
    .addr      (pm0_addr),
    .din       (pm0_din),
    .dout      (pm0_dout),
    .bist_en   (pm0_bist_en),
    .bist_men  (pm0_bist_men),
    .bist_wen  (pm0_bist_wen),
    .bist_ren  (pm0_bist_ren),
    .bist_addr (pm0_bist_addr),
    .bist_din  (pm0_bist_din)
  );

  // macro u_pm1
  wire        pm1_bist_en;
  wire        pm1_bist_men;
  wire        pm1_bist_wen;
  wire        pm1_bist_ren;
  wire [8:0]  pm1_bist_addr;
  wire [63:0] pm1_bist_din;

  psi_mbist_collar #(
    .WIDTH (64)
  ) u_collar_pm1 (
    .clk            (mbist_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .pattern_even   (pattern_even),
    .pattern_odd    (pattern_odd),
    .compare        (compare),
    .expect_even    (expect_even),
    .expect_odd     (expect_odd),
    .sram_bist_en   (pm1_bist_en),
    .sram_bist_men  (pm1_bist_men),
    .sram_bist_wen  (pm1_bist_wen),
    .sram_bist_ren  (pm1_bist_ren),
    .sram_bist_addr (pm1_bist_addr),
    .sram_bist_din  (pm1_bist_din),
    .read_data      (pm1_q),
    .fail           (collar_fail[1])
  );

  psi_sram_512x64 u_pm1 (
    .clk       (quality_clk),
    .men       (pm1_men),
    .wen       (pm1_wen),
    .ren       (pm1_ren),
    .addr      (pm1_addr),
    .din       (pm1_din),
    .dout      (pm1_dout),
    .bist_en   (pm1_bist_en),
    .bist_men  (pm1_bist_men),
    .bist_wen  (pm1_bist_wen),
    .bist_ren  (pm1_bist_ren),
    .bist_addr (pm1_bist_addr),
    .bist_din  (pm1_bist_din)
  );

  // macro u_uw
  wire        uw_bist_en;
  wire        uw_bist_men;
  wire        uw_bist_wen;
  wire        uw_bist_ren;
  wire [8:0]  uw_bist_addr;
  wire [63:0] uw_bist_din;

  psi_mbist_collar #(
    .WIDTH (64)
  ) u_collar_uw (
    .clk            (mbist_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .pattern_even   (pattern_even),
    .pattern_odd    (pattern_odd),
    .compare        (compare),
    .expect_even    (expect_even),
    .expect_odd     (expect_odd),
    .sram_bist_en   (uw_bist_en),
    .sram_bist_men  (uw_bist_men),
    .sram_bist_wen  (uw_bist_wen),
    .sram_bist_ren  (uw_bist_ren),
    .sram_bist_addr (uw_bist_addr),
    .sram_bist_din  (uw_bist_din),
    .read_data      (uw_q),
    .fail           (collar_fail[2])
  );

  psi_sram_512x64 u_uw (
    .clk       (unwrap_clk),
    .men       (uw_men),
    .wen       (uw_wen),
    .ren       (uw_ren),
    .addr      (uw_addr),
    .din       (uw_din),
    .dout      (uw_dout),
    .bist_en   (uw_bist_en),
    .bist_men  (uw_bist_men),
    .bist_wen  (uw_bist_wen),
    .bist_ren  (uw_bist_ren),
    .bist_addr (uw_bist_addr),
    .bist_din  (uw_bist_din)
  );

  // macro u_hl0
  wire        hl0_bist_en;
  wire        hl0_bist_men;
  wire        hl0_bist_wen;
  wire        hl0_bist_ren;
  wire [8:0]  hl0_bist_addr;
  wire [31:0] hl0_bist_din;

  psi_mbist_collar #(
    .WIDTH (32)
  ) u_collar_hl0 (
    .clk            (mbist_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .pattern_even   (pattern_even),
    .pattern_odd    (pattern_odd),
    .compare        (compare),
    .expect_even    (expect_even),
    .expect_odd     (expect_odd),
    .sram_bist_en   (hl0_bist_en),
    .sram_bist_men  (hl0_bist_men),
    .sram_bist_wen  (hl0_bist_wen),
    .sram_bist_ren  (hl0_bist_ren),
    .sram_bist_addr (hl0_bist_addr),
    .sram_bist_din  (hl0_bist_din),
    .read_data      (hl0_q),
    .fail           (collar_fail[3])
  );

  psi_sram_512x32 u_hl0 (
    .clk       (filter_clk),
    .men       (hl0_men),
    .wen       (hl0_wen),
    .ren       (hl0_ren),
    .addr      (hl0_addr),
    .din       (hl0_din),
    .dout      (hl0_dout),
    .bist_en   (hl0_bist_en),
    .bist_men  (hl0_bist_men),
    .bist_wen  (hl0_bist_wen),
    .bist_ren  (hl0_bist_ren),
    .bist_addr (hl0_bist_addr),
    .bist_din  (hl0_bist_din)
  );

  // macro u_hl1
  wire        hl1_bist_en;
  wire        hl1_bist_men;
  wire        hl1_bist_wen;
  wire        hl1_bist_ren;
  wire [8:0]  hl1_bist_addr;
  wire [31:0] hl1_bist_din;

  psi_mbist_collar #(
    .WIDTH (32)
  ) u_collar_hl1 (
    .clk            (mbist_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .pattern_even   (pattern_even),
    .pattern_odd    (pattern_odd),
    .compare        (compare),
    .expect_even    (expect_even),
    .expect_odd     (expect_odd),
    .sram_bist_en   (hl1_bist_en),
    .sram_bist_men  (hl1_bist_men),
    .sram_bist_wen  (hl1_bist_wen),
    .sram_bist_ren  (hl1_bist_ren),
    .sram_bist_addr (hl1_bist_addr),
    .sram_bist_din  (hl1_bist_din),
    .read_data      (hl1_q),
    .fail           (collar_fail[4])
  );

  psi_sram_512x32 u_hl1 (
    .clk       (filter_clk),
    .men       (hl1_men),
    .wen       (hl1_wen),
    .ren       (hl1_ren),
    .addr      (hl1_addr),
    .din       (hl1_din),
    .dout      (hl1_dout),
    .bist_en   (hl1_bist_en),
    .bist_men  (hl1_bist_men),
    .bist_wen  (hl1_bist_wen),
    .bist_ren  (hl1_bist_ren),
    .bist_addr (hl1_bist_addr),
    .bist_din  (hl1_bist_din)
  );

  // macro u_hl2
  wire        hl2_bist_en;
  wire        hl2_bist_men;
  wire        hl2_bist_wen;
  wire        hl2_bist_ren;
  wire [8:0]  hl2_bist_addr;
  wire [31:0] hl2_bist_din;

  psi_mbist_collar #(
    .WIDTH (32)
  ) u_collar_hl2 (
    .clk            (mbist_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .pattern_even   (pattern_even),
    .pattern_odd    (pattern_odd),
    .compare        (compare),
    .expect_even    (expect_even),
    .expect_odd     (expect_odd),
    .sram_bist_en   (hl2_bist_en),
    .sram_bist_men  (hl2_bist_men),
    .sram_bist_wen  (hl2_bist_wen),
    .sram_bist_ren  (hl2_bist_ren),
    .sram_bist_addr (hl2_bist_addr),
    .sram_bist_din  (hl2_bist_din),
    .read_data      (hl2_q),
    .fail           (collar_fail[5])
  );

  psi_sram_512x32 u_hl2 (
    .clk       (filter_clk),
    .men       (hl2_men),
    .wen       (hl2_wen),
    .ren       (hl2_ren),
    .addr      (hl2_addr),
    .din       (hl2_din),
    .dout      (hl2_dout),
    .bist_en   (hl2_bist_en),
    .bist_men  (hl2_bist_men),
    .bist_wen  (hl2_bist_wen),
    .bist_ren  (hl2_bist_ren),
    .bist_addr (hl2_bist_addr),
    .bist_din  (hl2_bist_din)
  );

  // macro u_hl3
  wire        hl3_bist_en;
  wire        hl3_bist_men;
  wire        hl3_bist_wen;
  wire        hl3_bist_ren;
  wire [8:0]  hl3_bist_addr;
  wire [31:0] hl3_bist_din;

  psi_mbist_collar #(
    .WIDTH (32)
  ) u_collar_hl3 (
    .clk            (mbist_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .pattern_even   (pattern_even),
    .pattern_odd    (pattern_odd),
    .compare        (compare),
    .expect_even    (expect_even),
    .expect_odd     (expect_odd),
    .sram_bist_en   (hl3_bist_en),
    .sram_bist_men  (hl3_bist_men),
    .sram_bist_wen  (hl3_bist_wen),
    .sram_bist_ren  (hl3_bist_ren),
    .sram_bist_addr (hl3_bist_addr),
    .sram_bist_din  (hl3_bist_din),
    .read_data      (hl3_q),
    .fail           (collar_fail[6])
  );

  psi_sram_512x32 u_hl3 (
    .clk       (filter_clk),
    .men       (hl3_men),
    .wen       (hl3_wen),
    .ren       (hl3_ren),
    .addr      (hl3_addr),
    .din       (hl3_din),
    .dout      (hl3_dout),
    .bist_en   (hl3_bist_en),
    .bist_men  (hl3_bist_men),
    .bist_wen  (hl3_bist_wen),
    .bist_ren  (hl3_bist_ren),
    .bist_addr (hl3_bist_addr),
    .bist_din  (hl3_bist_din)
  );

  // transmitter and result port
  wire [7:0] res_data_func;
  wire       res_valid_func;
  wire       res_clk_func;

  psi_tx u_tx (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .soft_rst       (rst_tx),
    .test_mode      (test_mode),
    .test_enable    (test_enable),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .peak_hold      (peak_hold),
    .rep_valid      (rep_valid),
    .rep_data       (rep_data),
    .rep_room       (rep_room),
    .rec_drop_inc   (rec_drop_inc),
    .res_data_func  (res_data_func),
    .res_valid_func (res_valid_func),
    .res_clk_func   (res_clk_func),
    .res_ready      (res_ready)
  );

  // scan outputs on the result pins
  // scan_tail is tied low here and reconnected to the chain ends when the chains are stitched
  wire [7:0] scan_tail = 8'd0;

  psi_test_mux u_res_data_mux [7:0] (
    .data0    (res_data_func),
    .data1    (scan_tail),
    .select   ({8{test_mode}}),
    .data_out (res_data)
  );

  psi_test_mux u_res_valid_mux (
    .data0    (res_valid_func),
    .data1    (1'b0),
    .select   (test_mode),
    .data_out (res_valid)
  );

  psi_test_mux u_res_clk_mux_out (
    .data0    (res_clk_func),
    .data1    (core_clk),
    .select   (test_mode),
    .data_out (res_clk)
  );

endmodule
