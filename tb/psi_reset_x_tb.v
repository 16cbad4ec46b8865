`timescale 1ns/1ps

module psi_reset_x_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real PIX_PERIOD = 10.0;
  localparam real PIX_PHASE = 3.3;
  localparam real RESET_LENGTH = 50.0;
  localparam real SAMPLE_DELAY = 2.0;
  localparam integer LINE_PIXELS = 1024;
  localparam integer LINE_GAP = 16;
  localparam integer CYCLE_LIMIT = 16000;

  reg         pix_clk = 1'b0;
  reg  [31:0] pix_data = 32'd0;
  reg         pix_valid = 1'b0;
  reg         pix_packet = 1'b0;
  wire        res_clk;
  wire [7:0]  res_data;
  wire        res_valid;
  reg         res_ready = 1'b1;
  reg         core_clk = 1'b0;
  reg         rst_n = 1'bx;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;

  psi_chip dut (
    .pix_clk    (pix_clk),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_packet (pix_packet),
    .res_clk    (res_clk),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // free-running clocks, asynchronous to each other
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(PIX_PHASE);
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  // control and data watch
  // a control signal counts once, the first time that it is seen at X or Z, and a vector
  // is passed reduced by XOR, so that one unknown bit makes it unknown
  reg     checking = 1'b0;
  reg     powerup = 1'b0;
  integer powerup_unknown = 0;
  reg     [255:0] control_seen = 256'd0;
  integer control_index;
  integer control_total = 0;
  integer control_unknown = 0;
  integer data_index;
  integer data_total = 0;
  integer data_unknown = 0;
  integer samples = 0;
  integer check_cycles = 0;
  real    release_time = 0.0;
  integer res_beats = 0;

  task watch_control;
    input [8*32:1] name;
    input value;
    begin
      if (powerup && value !== 1'b0 && value !== 1'b1)
        powerup_unknown = powerup_unknown + 1;
      if (!powerup && value !== 1'b0 && value !== 1'b1 && !control_seen[control_index]) begin
        control_seen[control_index] = 1'b1;
        control_unknown = control_unknown + 1;
        $display("reset_x: control %0s is %b at %0.3f ns, %0.1f core cycles after rst_n rose",
                 name, value, $realtime, ($realtime - release_time) / CORE_PERIOD);
      end
      control_index = control_index + 1;
    end
  endtask

  task watch_sram;
    input [8*8:1] macro;
    input clk;
    input men;
    input wen;
    input ren;
    input dly;
    input bm;
    input bist_clk;
    input bist_en;
    input bist_men;
    input bist_wen;
    input bist_ren;
    input bist_bm;
    begin
      watch_control({macro, ".A_CLK"}, clk);
      watch_control({macro, ".A_MEN"}, men);
      watch_control({macro, ".A_WEN"}, wen);
      watch_control({macro, ".A_REN"}, ren);
      watch_control({macro, ".A_DLY"}, dly);
      watch_control({macro, ".A_BM"}, bm);
      watch_control({macro, ".A_BIST_CLK"}, bist_clk);
      watch_control({macro, ".A_BIST_EN"}, bist_en);
      watch_control({macro, ".A_BIST_MEN"}, bist_men);
      watch_control({macro, ".A_BIST_WEN"}, bist_wen);
      watch_control({macro, ".A_BIST_REN"}, bist_ren);
      watch_control({macro, ".A_BIST_BM"}, bist_bm);
    end
  endtask

  task watch_data;
    input [8*32:1] name;
    input value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        data_unknown = data_unknown + 1;
        $display("reset_x: data %0s still unknown at the end", name);
      end
      data_index = data_index + 1;
    end
  endtask

  task watch_sram_data;
    input [8*8:1] macro;
    input addr;
    input din;
    input dout;
    input bist_addr;
    input bist_din;
    begin
      watch_data({macro, ".A_ADDR"}, addr);
      watch_data({macro, ".A_DIN"}, din);
      watch_data({macro, ".A_DOUT"}, dout);
      watch_data({macro, ".A_BIST_ADDR"}, bist_addr);
      watch_data({macro, ".A_BIST_DIN"}, bist_din);
    end
  endtask

  `define PSI_CORE dut.u_core

  `define SRAM_CONTROL(macro) \
    `PSI_CORE.macro.u_macro.A_CLK, \
    `PSI_CORE.macro.u_macro.A_MEN, \
    `PSI_CORE.macro.u_macro.A_WEN, \
    `PSI_CORE.macro.u_macro.A_REN, \
    `PSI_CORE.macro.u_macro.A_DLY, \
    ^`PSI_CORE.macro.u_macro.A_BM, \
    `PSI_CORE.macro.u_macro.A_BIST_CLK, \
    `PSI_CORE.macro.u_macro.A_BIST_EN, \
    `PSI_CORE.macro.u_macro.A_BIST_MEN, \
    `PSI_CORE.macro.u_macro.A_BIST_WEN, \
    `PSI_CORE.macro.u_macro.A_BIST_REN, \
    ^`PSI_CORE.macro.u_macro.A_BIST_BM

  `define SRAM_DATA(macro) \
    ^`PSI_CORE.macro.u_macro.A_ADDR, \
    ^`PSI_CORE.macro.u_macro.A_DIN, \
    ^`PSI_CORE.macro.u_macro.A_DOUT, \
    ^`PSI_CORE.macro.u_macro.A_BIST_ADDR, \
    ^`PSI_CORE.macro.u_macro.A_BIST_DIN

  task sample_controls;
    begin
      control_index = 0;

      // result port pins
      watch_control("res_clk", res_clk);
      watch_control("res_valid", res_valid);

      // macro pins
      watch_sram("u_pm0", `SRAM_CONTROL(u_pm0));
      watch_sram("u_pm1", `SRAM_CONTROL(u_pm1));
      watch_sram("u_uw", `SRAM_CONTROL(u_uw));
      watch_sram("u_hl0", `SRAM_CONTROL(u_hl0));
      watch_sram("u_hl1", `SRAM_CONTROL(u_hl1));
      watch_sram("u_hl2", `SRAM_CONTROL(u_hl2));
      watch_sram("u_hl3", `SRAM_CONTROL(u_hl3));

      // clock gates
      watch_control("test_enable", `PSI_CORE.test_enable);
      watch_control("phase_enable", `PSI_CORE.phase_enable);
      watch_control("quality_enable", `PSI_CORE.quality_enable);
      watch_control("unwrap_enable", `PSI_CORE.unwrap_enable);
      watch_control("tilt_enable", `PSI_CORE.tilt_enable);
      watch_control("filter_enable", `PSI_CORE.filter_enable);
      watch_control("peak_enable", `PSI_CORE.peak_enable);
      watch_control("mbist_enable", `PSI_CORE.mbist_enable);
      watch_control("phase_clk", `PSI_CORE.phase_clk);
      watch_control("quality_clk", `PSI_CORE.quality_clk);
      watch_control("unwrap_clk", `PSI_CORE.unwrap_clk);
      watch_control("tilt_clk", `PSI_CORE.tilt_clk);
      watch_control("filter_clk", `PSI_CORE.filter_clk);
      watch_control("peak_clk", `PSI_CORE.peak_clk);
      watch_control("mbist_clk", `PSI_CORE.mbist_clk);

      // clocks and resets of the domains
      watch_control("pix_clock", `PSI_CORE.pix_clock);
      watch_control("u_tx.res_clk_int", `PSI_CORE.u_tx.res_clk_int);
      watch_control("core_rst_n", `PSI_CORE.core_rst_n);
      watch_control("pix_rst_n", `PSI_CORE.pix_rst_n);
      watch_control("u_tx.result_rst_n", `PSI_CORE.u_tx.result_rst_n);

      // soft resets and memory test ownership
      watch_control("rst_pipe", `PSI_CORE.rst_pipe);
      watch_control("rst_rx", `PSI_CORE.rst_rx);
      watch_control("rst_tx", `PSI_CORE.rst_tx);
      watch_control("mbist_active", `PSI_CORE.mbist_active);

      control_total = control_index;
      if (!powerup)
        samples = samples + 1;
    end
  endtask

  task sample_data;
    begin
      data_index = 0;
      watch_data("res_data", ^res_data);
      watch_sram_data("u_pm0", `SRAM_DATA(u_pm0));
      watch_sram_data("u_pm1", `SRAM_DATA(u_pm1));
      watch_sram_data("u_uw", `SRAM_DATA(u_uw));
      watch_sram_data("u_hl0", `SRAM_DATA(u_hl0));
      watch_sram_data("u_hl1", `SRAM_DATA(u_hl1));
      watch_sram_data("u_hl2", `SRAM_DATA(u_hl2));
      watch_sram_data("u_hl3", `SRAM_DATA(u_hl3));
      data_total = data_index;
    end
  endtask

  // samples in both clock phases, so that a gated clock with an unknown enable shows while its clock is high
  always @(core_clk) begin
    if (checking) begin
      #(SAMPLE_DELAY);
      sample_controls;
    end
  end

  // evidence that the traffic reached the macros
  integer functional_accesses = 0;
  integer test_accesses = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      check_cycles = check_cycles + 1;
      functional_accesses = functional_accesses + (`PSI_CORE.u_pm0.men === 1'b1) + (`PSI_CORE.u_pm1.men === 1'b1)
                          + (`PSI_CORE.u_uw.men === 1'b1) + (`PSI_CORE.u_hl0.men === 1'b1) + (`PSI_CORE.u_hl1.men === 1'b1)
                          + (`PSI_CORE.u_hl2.men === 1'b1) + (`PSI_CORE.u_hl3.men === 1'b1);
      test_accesses = test_accesses + (`PSI_CORE.u_pm0.bist_men === 1'b1) + (`PSI_CORE.u_pm1.bist_men === 1'b1)
                    + (`PSI_CORE.u_uw.bist_men === 1'b1) + (`PSI_CORE.u_hl0.bist_men === 1'b1) + (`PSI_CORE.u_hl1.bist_men === 1'b1)
                    + (`PSI_CORE.u_hl2.bist_men === 1'b1) + (`PSI_CORE.u_hl3.bist_men === 1'b1);
    end
  end

  always @(posedge res_clk) begin
    if (checking && res_valid === 1'b1)
      res_beats = res_beats + 1;
  end

  // pixel port, driven at the falling edge so that the rising edge samples mid-beat
  integer seed = 7;

  task pix_idle;
    input integer cycles;
    begin
      repeat (cycles) begin
        @(negedge pix_clk);
        pix_valid = 1'b0;
        pix_packet = 1'b0;
        pix_data = $random(seed);
      end
    end
  endtask

  task send_packet;
    input [31:0] word;
    begin
      @(negedge pix_clk);
      pix_valid = 1'b1;
      pix_packet = 1'b1;
      pix_data = word;
      pix_idle(1);
    end
  endtask

  task send_line;
    input integer pixels;
    begin
      repeat (pixels) begin
        @(negedge pix_clk);
        pix_valid = 1'b1;
        pix_packet = 1'b0;
        pix_data = $random(seed);
      end
      pix_idle(1);
    end
  endtask

  initial begin
    // power-up with rst_n low for its minimum length
    #0.5;
    powerup = 1'b1;
    sample_controls;
    powerup = 1'b0;
    #0.5;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;

    // idle after reset
    repeat (64) @(posedge core_clk);

    // read of ID, answered on the result port
    send_packet(32'h2500_0000);
    pix_idle(LINE_GAP);

    // two lines, so the line memories are written and read back
    send_line(LINE_PIXELS);
    pix_idle(LINE_GAP);
    send_line(LINE_PIXELS);
    repeat (256) @(posedge core_clk);

    // memory test of all seven macros, started by a write of CONTROL
    send_packet(32'h1001_0004);
    repeat (32) @(posedge core_clk);
    while (`PSI_CORE.mbist_active === 1'b1 && check_cycles < CYCLE_LIMIT)
      @(posedge core_clk);
    repeat (64) @(posedge core_clk);

    checking = 1'b0;
    #(SAMPLE_DELAY + 1.0);
    sample_data;

    $display("reset_x: rst_n low for %0.1f ns, released at %0.3f ns", RESET_LENGTH, release_time);
    $display("reset_x: %0d control signals checked at %0d samples over %0d core cycles", control_total, samples, check_cycles);
    $display("reset_x: %0d of %0d control signals unknown at power-up, before rst_n fell", powerup_unknown, control_total);
    $display("reset_x: %0d result beats, %0d functional and %0d test accesses of the macros", res_beats, functional_accesses, test_accesses);
    $display("FIGURE reset_x_control_unknown %0d", control_unknown);
    $display("FIGURE reset_x_control_checked %0d", control_total);
    $display("FIGURE reset_x_cycles %0d", check_cycles);
    $display("FIGURE reset_x_data_unknown %0d", data_unknown);
    $finish;
  end

endmodule
