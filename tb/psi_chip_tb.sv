`timescale 1ns/1ps

module psi_chip_tb;

  localparam int STIM_DEPTH = 1 << 20;
  localparam int RECORD_DEPTH = 1 << 16;
  localparam int REPLY_DEPTH = 1 << 12;
  localparam int LINE_DEPTH = 1 << 13;
  localparam int PACKET_DEPTH = 1 << 14;
  localparam int ERROR_LIMIT = 20;
  localparam int LINE_GAP = 12;

  logic        pix_clk;
  logic [31:0] pix_data;
  logic        pix_valid;
  logic        pix_packet;
  wire         res_clk;
  wire  [7:0]  res_data;
  wire         res_valid;
  logic        res_ready;
  logic        core_clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;

  psi_chip dut (
    .pix_clk(pix_clk),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_packet(pix_packet),
    .res_clk(res_clk),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // run settings
  string test_name;
  string case_name;
  string case_dir;
  real   core_period;
  real   pix_period;
  real   pix_phase;
  real   drive_delay;
  real   ready_delay;
  bit    back_pressure;
  bit    back_pressure_on;
  bit    latency_checked;
  bit    random_start;
  bit    fault_run;
  int    fault_macro;
  int    fault_bits;
  int    fault_address;
  int    errors = 0;

  // case files
  logic [35:0] stim [0:STIM_DEPTH];
  logic [47:0] records [0:RECORD_DEPTH];
  logic [63:0] record_times [0:RECORD_DEPTH];
  logic [47:0] replies [0:REPLY_DEPTH];
  logic [47:0] reply_masks [0:REPLY_DEPTH];
  int          stim_count = 0;
  string       case_files [5] = '{"stim.hex", "records.hex", "rec_time.hex", "replies.hex", "replies_mask.hex"};
  int          record_count;
  int          reply_count;

  // stimulus as driven
  real         first_edge;
  real         stim_end_time;
  logic [15:0] beat_pixel [0:STIM_DEPTH];
  int          line_first [0:LINE_DEPTH];
  int          line_last [0:LINE_DEPTH];
  int          line_total;
  int          pixel_total;
  int          pixel_in_line;
  int          last_pixel_beat;
  int          packet_beat [0:PACKET_DEPTH];
  logic [31:0] packet_word [0:PACKET_DEPTH];
  int          packet_total;
  int          read_beat [0:REPLY_DEPTH];
  int          read_total;
  int          stim_reads;
  int          record_clears;

  // reset windows
  bit          outputs_checked = 1'b0;
  real         release_time;
  real         tx_quiet_start = -1.0;
  real         tx_quiet_end = -1.0;
  real         tx_discard_until = -1.0;

  // result port
  int          result_edges = 0;
  bit          ready_history [0:3] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic [47:0] result_shift;
  int          result_beats = 0;
  real         last_result_time;
  real         last_result_edge;
  real         result_times [0:RECORD_DEPTH];
  int          result_total;

  // defect records
  int          record_index;
  int          record_skipped;
  int          pixel_position_notes;
  bit          order_valid;
  logic [2:0]  order_frame;
  int          order_line;
  int          order_pixel;
  real         least_margin;

  // replies
  int          reply_index;
  bit          reply_accepted [0:REPLY_DEPTH];
  real         reply_done [0:REPLY_DEPTH];
  int          refused_reads;
  bit          bench_phase;
  logic [47:0] bench_replies [$];

  // fields of a queued record; Icarus, which runs the timed memory test, takes no part-select of a
  // queue's element
  function automatic logic [15:0] field_15_0(input logic [47:0] value);
    return value[15:0];
  endfunction
  function automatic logic [11:0] field_43_32(input logic [47:0] value);
    return value[43:32];
  endfunction
  function automatic logic [21:0] field_43_22(input logic [47:0] value);
    return value[43:22];
  endfunction
  function automatic logic [31:0] field_47_16(input logic [47:0] value);
    return value[47:16];
  endfunction
  function automatic logic field_bit(input logic [47:0] value, input int index);
    return value[index];
  endfunction
  bit          mbist_over;
  bit          fault_seen_fail;
  bit          fault_seen_address;
  int          dropped_pixels_read;

  // receiver of the gating run
  bit          ready_held = 1'b0;

  function automatic real edge_time(input int beat);
    return first_edge + beat * pix_period;
  endfunction

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL %s: %s", now_text(), message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  // clocks
  bit  clocks_on = 1'b0;
  real core_next;
  real pix_next;

  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    core_next = $realtime;
    forever begin
      core_next = core_next + core_period / 2.0;
      #(core_next - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    pix_clk = 1'b0;
    wait (clocks_on);
    pix_next = $realtime + pix_phase;
    forever begin
      #(pix_next - $realtime);
      pix_clk = ~pix_clk;
      pix_next = pix_next + pix_period / 2.0;
    end
  end

  // run selection
  task automatic setup_run();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    case (test_name)
      "gating": case_name = "gating";
      "workload", "backpressure": case_name = "workload";
      "mbist", "mbist_fault": case_name = "mbist";
      "stress", "resets", "config", "frames", "dense", "errors", "slow": case_name = test_name;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    void'($value$plusargs("case_dir=%s", case_dir));

    pix_period = 10.0;
    pix_phase = 1.3;
    if (test_name == "stress") begin
      pix_period = core_period;
      pix_phase = 0.37 * core_period;
    end
    if (test_name == "slow")
      pix_period = 25.0;
    drive_delay = 2.5;
    ready_delay = 4.0;
    back_pressure = (test_name == "backpressure");
    latency_checked = !back_pressure;
    random_start = (test_name == "resets");

    fault_run = (test_name == "mbist_fault");
    fault_macro = -1;
    fault_address = 347;
    if (fault_run) begin
      string part;
      if (!$value$plusargs("sram_fault=%s", part))
        part = "";
      case (part)
        "u_pm0": fault_macro = 0;
        "u_pm1": fault_macro = 1;
        "u_uw":  fault_macro = 2;
        "u_hl0": fault_macro = 3;
        "u_hl1": fault_macro = 4;
        "u_hl2": fault_macro = 5;
        "u_hl3": fault_macro = 6;
        default: begin
          $display("BENCH FAIL mbist_fault needs +sram_fault=<macro instance>");
          $finish;
        end
      endcase
      void'($value$plusargs("sram_fault_address=%d", fault_address));

      // the coupled words of the other six macros fail after the stuck cell's first read
      fault_bits = 1 << fault_macro;
      if ($test$plusargs("sram_coupling="))
        fault_bits = 'h7F;
    end
    $display("run %s: case %s, core period %0.3f ns, pixel period %0.3f ns", test_name, case_dir, core_period, pix_period);
  endtask

  function automatic void require_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", name));
    else
      $fclose(handle);
  endfunction

  task automatic load_case();
    foreach (case_files[i])
      require_file({case_dir, "/", case_files[i]});
    stim[0] = '0;
    records[0] = '0;
    record_times[0] = '0;
    replies[0] = '0;
    reply_masks[0] = '0;
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/records.hex"}, records);
    $readmemh({case_dir, "/rec_time.hex"}, record_times);
    $readmemh({case_dir, "/replies.hex"}, replies);
    $readmemh({case_dir, "/replies_mask.hex"}, reply_masks);
    stim_count = int'(stim[0]);
    record_count = int'(records[0]);
    reply_count = int'(replies[0]);
    stim_reads = 0;
    for (int beat = 1; beat <= stim_count && beat < STIM_DEPTH; beat++)
      if (stim[beat][34:33] == 2'b11 && stim[beat][31:28] == 4'd2)
        stim_reads++;
    if (stim_count == 0 || stim_count >= STIM_DEPTH)
      fail($sformatf("stim.hex of %s is empty or too long", case_dir));
    if (record_count >= RECORD_DEPTH || int'(record_times[0]) != record_count)
      fail("records.hex and rec_time.hex disagree");
    if (reply_count >= REPLY_DEPTH || int'(reply_masks[0]) != reply_count)
      fail("replies.hex and replies_mask.hex disagree");
    $display("case: %0d beats, %0d records, %0d replies", stim_count, record_count, reply_count);
  endtask

  // stimulus decode
  task automatic decode_packet(input int beat, input logic [31:0] word);
    logic [3:0] op;
    logic [7:0] address;
    real        sampled;
    op = word[31:28];
    address = word[23:16];
    sampled = edge_time(beat);
    if (packet_total < PACKET_DEPTH) begin
      packet_beat[packet_total] = beat;
      packet_word[packet_total] = word;
      packet_total++;
    end
    if (op == 4'd2 && read_total < REPLY_DEPTH) begin
      read_beat[read_total] = beat;
      read_total++;
    end
    if (op == 4'd1 && address == 8'h06)
      record_clears++;

    // transmitter reset window
    // The pulse starts a few core cycles after the beat is sampled, so only
    // the part that every plausible start shares is held to res_valid = 0.
    if (op == 4'd1 && address == 8'h01 && word[6]) begin
      tx_quiet_start = sampled + 13.0 * core_period;
      tx_quiet_end = sampled + 18.0 * core_period;
      tx_discard_until = sampled + 48.0 * core_period;
    end
  endtask

  task automatic decode_beat(input int beat, input logic [35:0] word);
    beat_pixel[beat] = 16'hFFFF;
    if (word[34] && !word[33]) begin
      if (last_pixel_beat < 0 || beat - last_pixel_beat - 1 >= LINE_GAP) begin
        if (line_total < LINE_DEPTH)
          line_total++;
        line_first[line_total - 1] = beat;
        pixel_in_line = 0;
      end else begin
        pixel_in_line++;
      end
      line_last[line_total - 1] = beat;
      beat_pixel[beat] = 16'(pixel_in_line);
      last_pixel_beat = beat;
      pixel_total++;
    end else if (word[34] && word[33]) begin
      decode_packet(beat, word[31:0]);
    end
  endtask

  task automatic chip_reset_begin();
    rst_n = 1'b0;
    if (result_beats != 0)
      $display("note %s: chip reset discards a partial record of %0d beats", now_text(), result_beats);
    result_beats = 0;
    order_valid = 1'b0;
  endtask

  task automatic chip_reset_end();
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // stimulus
  task automatic drive_stimulus();
    logic [35:0] word;
    bit          holding;
    holding = 1'b0;
    for (int beat = 0; beat < stim_count; beat++) begin
      word = stim[beat + 1];
      @(posedge pix_clk);
      if (beat == 0)
        first_edge = $realtime + pix_period;
      #(drive_delay);
      if (word[35] && !holding) begin
        chip_reset_begin();
        holding = 1'b1;
      end else if (!word[35] && holding) begin
        chip_reset_end();
        holding = 1'b0;
      end
      pix_valid = word[34];
      pix_packet = word[33];
      pix_data = word[31:0];
      decode_beat(beat, word);
    end
    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b0;
    pix_packet = 1'b0;
    if (holding)
      chip_reset_end();
    stim_end_time = $realtime;
  endtask

  task automatic send_packet(input logic [31:0] word);
    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b1;
    pix_packet = 1'b1;
    pix_data = word;
    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b0;
    pix_packet = 1'b0;
  endtask

  // receiver of the result port
  function automatic bit ready_pattern(input int edge_number);
    int segment;
    int phase;
    if (ready_held)
      return 1'b0;
    if (!back_pressure_on)
      return 1'b1;
    segment = (edge_number / 3000) % 5;
    phase = edge_number % 3000;
    case (segment)
      0: return ($urandom % 2) == 0;
      1: return phase >= 2800;
      2: return (phase % 3) == 0;
      3: return phase >= 2800;
      default: return (phase % 40) >= 30;
    endcase
  endfunction

  always @(posedge res_clk) begin
    bit allowed;
    bit ready_now;
    allowed = ready_history[(result_edges + 2) % 4];

    // ready latency and reset checks
    if (outputs_checked && rst_n) begin
      if ($isunknown({res_valid, res_data, res_clk}))
        fail("unknown value on the result port");
      ready_latency: assert (!res_valid || allowed)
        else fail($sformatf("res_valid at result edge %0d although res_ready was 0 after edge %0d", result_edges, result_edges - 2));
      transmitter_reset_quiet: assert (!res_valid || $realtime < tx_quiet_start || $realtime > tx_quiet_end)
        else fail("res_valid during the transmitter reset");
      if (res_valid && $realtime < release_time + 2.0 * 2.0 * core_period)
        fail("res_valid before the result domain left the chip reset");
      if (last_result_edge > release_time
          && ($realtime - last_result_edge > 2.0 * core_period + 0.01 || $realtime - last_result_edge < 2.0 * core_period - 0.01))
        fail($sformatf("res_clk period %0.3f ns", $realtime - last_result_edge));
    end
    last_result_edge = $realtime;

    // beat assembly
    if (rst_n && outputs_checked && res_valid) begin
      result_shift = {result_shift[39:0], res_data};
      result_beats++;
      last_result_time = $realtime;
      if (result_beats == 6) begin
        result_beats = 0;
        complete_record(result_shift, $realtime);
      end
    end else if (rst_n && result_beats != 0 && allowed) begin
      if ($realtime <= tx_discard_until)
        $display("note %s: transmitter reset cuts a record after %0d beats", now_text(), result_beats);
      else
        fail($sformatf("record interrupted after %0d beats while res_ready was 1", result_beats));
      result_beats = 0;
    end

    ready_now = ready_pattern(result_edges);
    ready_history[result_edges % 4] = ready_now;
    result_edges++;
    #(ready_delay);
    res_ready = ready_now;
  end

  // result data on the falling res_clk edge
  // The chip's constraints time res_data and res_valid against the falling res_clk edge that leaves
  // with them (a multicycle of 0 for setup and -1 for hold), so they may change only near that edge
  // and never near the rising one, a core period away.
  real last_result_fall = -1.0;

  always @(negedge res_clk)
    last_result_fall = $realtime;

  always @(res_data or res_valid) begin
    real since_fall;
    since_fall = $realtime - last_result_fall;
    if (outputs_checked && rst_n && !test_mode && last_result_fall > release_time
        && ($realtime < tx_quiet_start || $realtime > tx_quiet_end))
      same_edge_result: assert (since_fall < 0.25 * core_period || since_fall > 1.75 * core_period)
        else fail($sformatf("result port changed %0.3f ns after the falling res_clk edge", since_fall));
  end

  // chip reset holds the result port
  always @(negedge core_clk) begin
    if (outputs_checked && !rst_n && res_valid)
      fail("res_valid during the chip reset");
  end

  // record checks
  function automatic void complete_record(input logic [47:0] record, input real finished);
    if (result_total < RECORD_DEPTH) begin
      result_times[result_total] = finished;
      result_total++;
    end
    if (!record[47])
      check_defect(record, finished);
    else
      check_reply(record, finished);
  endfunction

  function automatic void check_latency(input int index, input int pixel, input real finished);
    int  center;
    int  span;
    real latency;
    real lower;
    real upper;
    real margin;
    center = int'(record_times[index + 1][63:32]);
    span = int'(record_times[index + 1][31:0]);
    if (center < 0 || center >= stim_count) begin
      fail($sformatf("record %0d: centre beat %0d is outside the stimulus", index, center));
      return;
    end
    if (beat_pixel[center] != 16'(pixel) && pixel_position_notes < 5) begin
      pixel_position_notes++;
      $display("note: record %0d gives pixel %0d, beat %0d carries pixel %0d of its line", index, pixel, center, beat_pixel[center]);
    end
    latency = finished - edge_time(center);
    lower = span * pix_period + 32.0 * core_period;
    upper = span * pix_period + 64.0 * core_period;
    margin = (upper - latency) / core_period;
    latency_lower: assert (latency >= lower)
      else fail($sformatf("record %0d left %0.1f ns after its pixel, before its lower bound %0.1f ns", index, latency, lower));
    latency_upper: assert (latency <= upper)
      else fail($sformatf("record %0d left %0.1f ns after its pixel, after its upper bound %0.1f ns", index, latency, upper));
    if (margin < least_margin)
      least_margin = margin;
  endfunction

  function automatic void check_defect(input logic [47:0] record, input real finished);
    logic [2:0] frame;
    int         line;
    int         pixel;
    int         next;
    frame = record[46:44];
    line = int'(record[43:32]);
    pixel = int'(record[31:22]);

    // order within a frame
    record_order: assert (!order_valid || frame != order_frame || line > order_line || (line == order_line && pixel > order_pixel))
      else fail($sformatf("record of line %0d pixel %0d follows line %0d pixel %0d", line, pixel, order_line, order_pixel));
    order_valid = 1'b1;
    order_frame = frame;
    order_line = line;
    order_pixel = pixel;

    // a stuck cell may corrupt the lines that pass through its macro
    if (fault_run) begin
      record_index++;
      return;
    end

    if (!back_pressure) begin
      if (record_index >= record_count) begin
        fail($sformatf("unexpected defect record %012h", record));
        return;
      end
      if (record !== records[record_index + 1]) begin
        fail($sformatf("defect record %0d is %012h, expected %012h", record_index, record, records[record_index + 1]));
      end
      if (latency_checked)
        check_latency(record_index, pixel, finished);
      record_index++;
    end else begin
      next = record_index;
      while (next < record_count && records[next + 1] !== record)
        next++;
      if (next == record_count) begin
        fail($sformatf("defect record %012h is not in the expected stream after record %0d", record, record_index));
      end else begin
        record_skipped += next - record_index;
        record_index = next + 1;
      end
    end
  endfunction

  // a read may be refused only while four others are outstanding at its beat
  function automatic bit may_be_refused(input int index);
    real sampled;
    int  outstanding;
    if (index >= read_total)
      return 1'b0;
    sampled = edge_time(read_beat[index]);
    outstanding = 0;
    for (int earlier = (index > 64 ? index - 64 : 0); earlier < index; earlier++)
      if (reply_accepted[earlier] && reply_done[earlier] > sampled)
        outstanding++;
    return outstanding >= 4;
  endfunction

  function automatic bit reply_matches(input int index, input logic [47:0] reply);
    logic [47:0] expected;
    logic [47:0] mask;
    logic [47:0] variant;
    logic [7:0]  address;
    expected = replies[index + 1];
    mask = reply_masks[index + 1];
    address = expected[39:32];
    if (back_pressure && address == 8'h06)
      mask[15:0] = '0;
    if (back_pressure && address == 8'h02)
      mask[5] = 1'b0;
    if (fault_run) begin
      if (address == 8'h02 && expected[1] && mask[1])
        mbist_over = 1'b1;
      if (address == 8'h02)
        expected[2] = 1'b0;
      if (address == 8'h03) begin
        variant = expected;
        variant[15:0] = expected[15:0] | 16'(fault_bits);
        if (((variant ^ reply) & mask) == '0) begin
          fault_seen_fail = 1'b1;
          return 1'b1;
        end
        if (mbist_over)
          return 1'b0;
      end
      if (address == 8'h04) begin
        variant = expected;
        variant[15:0] = 16'(fault_address % 512);
        if (((variant ^ reply) & mask) == '0) begin
          fault_seen_address = 1'b1;
          return 1'b1;
        end
        if (mbist_over)
          return 1'b0;
      end
    end
    return ((expected ^ reply) & mask) == '0;
  endfunction

  function automatic void check_reply(input logic [47:0] reply, input real finished);
    if (reply[39:32] == 8'h05)
      dropped_pixels_read = int'(reply[15:0]);
    if (reply_index >= reply_count || bench_phase) begin
      if (bench_phase)
        bench_replies.push_back(reply);
      else
        fail($sformatf("unexpected reply %012h", reply));
      return;
    end
    if (!back_pressure) begin
      reply_order: assert (reply[43:32] == replies[reply_index + 1][43:32])
        else fail($sformatf("reply %0d answers tag %0h address %02h, expected tag %0h address %02h", reply_index,
                            reply[43:40], reply[39:32], replies[reply_index + 1][43:40], replies[reply_index + 1][39:32]));
      if (!reply_matches(reply_index, reply))
        fail($sformatf("reply %0d is %012h, expected %012h under mask %012h", reply_index, reply, replies[reply_index + 1], reply_masks[reply_index + 1]));
      reply_index++;
      return;
    end

    // back-pressure delays replies, so a read may meet four outstanding ones
    while (reply_index < reply_count) begin
      if (reply_matches(reply_index, reply)) begin
        reply_accepted[reply_index] = 1'b1;
        reply_done[reply_index] = finished;
        reply_index++;
        return;
      end
      if (stim_reads == reply_count && may_be_refused(reply_index)) begin
        refused_reads++;
        reply_index++;
      end else begin
        fail($sformatf("reply %0d is %012h, expected %012h under mask %012h", reply_index, reply, replies[reply_index + 1], reply_masks[reply_index + 1]));
        reply_index++;
        return;
      end
    end
    fail($sformatf("unexpected reply %012h", reply));
  endfunction

  // drain
  task automatic drain();
    real limit;
    limit = stim_end_time + 200000.0;
    while ($realtime < limit) begin
      #(1000.0);
      if (record_index == record_count && reply_index == reply_count && result_beats == 0)
        break;
      if (back_pressure && $realtime > stim_end_time + 60000.0 && $realtime > last_result_time + 20000.0)
        break;
    end
    back_pressure_on = 1'b0;
    #(3000.0);
  endtask

  // chip reset across a packet crossing
  // A read of ID is sampled, then rst_n falls at a later point of its way
  // from the pixel clock into the core clock, for 50 ns. The read may be
  // answered or lost, but nothing else may leave, and a read in the first
  // pixel cycle after the pixel domain leaves reset must be answered.
  task automatic reset_crossing_phase();
    real sampled;
    real assert_at;
    int  answered_first;
    int  answered_second;
    bench_phase = 1'b1;
    for (int step = 0; step < 12; step++) begin
      bench_replies.delete();
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b1;
      pix_packet = 1'b1;
      pix_data = {4'd2, 4'(step), 8'h00, 16'h0000};
      @(posedge pix_clk);
      sampled = $realtime;
      #(drive_delay);
      pix_valid = 1'b0;
      pix_packet = 1'b0;
      assert_at = sampled + 0.3 + step * 0.75 * core_period;
      if (assert_at > $realtime)
        #(assert_at - $realtime);
      chip_reset_begin();
      #(50.0);
      chip_reset_end();

      // first cycle after the pixel domain's release
      @(posedge pix_clk);
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b1;
      pix_packet = 1'b1;
      pix_data = {4'd2, 4'(step + 1), 8'h00, 16'h0000};
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b0;
      pix_packet = 1'b0;
      #(3000.0);

      answered_first = 0;
      answered_second = 0;
      foreach (bench_replies[i]) begin
        logic [47:0] reply;
        reply = bench_replies[i];
        if (reply == {4'b1000, 4'(step), 8'h00, 32'h0000C0B5} && answered_second == 0)
          answered_first++;
        else if (reply == {4'b1000, 4'(step + 1), 8'h00, 32'h0000C0B5})
          answered_second++;
        else
          fail($sformatf("reset at step %0d: unexpected reply %012h", step, reply));
      end
      if (answered_first > 1 || answered_second != 1)
        fail($sformatf("reset at step %0d: %0d replies to the read before the reset, %0d to the read after it", step, answered_first, answered_second));
    end
    bench_phase = 1'b0;
  endtask

  // soft reset against a train of reads
  // A read of ID follows the CONTROL write every 12 beats, from a different
  // first beat in each of 12 rounds, so every beat offset from 1 to 72 is
  // tried once. The reads that get no reply must form one run, as long as
  // the reset that the written bits start, and every read after it is served.
  task automatic soft_reset_phase(input logic [15:0] bits, input int least, input int most);
    bit served [1:72];
    int first_lost;
    int last_lost;
    int lost;
    bench_phase = 1'b1;
    for (int round = 0; round < 12; round++) begin
      bench_replies.delete();
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b1;
      pix_packet = 1'b1;
      pix_data = {4'd1, 4'd0, 8'h01, bits};
      for (int offset = 1; offset <= 72; offset++) begin
        @(posedge pix_clk);
        if (offset == 1 && bits[6]) begin
          tx_quiet_start = $realtime + 13.0 * core_period;
          tx_quiet_end = $realtime + 18.0 * core_period;
          tx_discard_until = $realtime + 48.0 * core_period;
        end
        #(drive_delay);
        pix_valid = ((offset - 1) % 12 == round);
        pix_packet = 1'b1;
        pix_data = {4'd2, 4'((offset - 1) / 12), 8'h00, 16'h0000};
      end
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b0;
      pix_packet = 1'b0;
      #(1500.0);
      for (int read = 0; read < 6; read++)
        served[round + 1 + 12 * read] = 1'b0;
      foreach (bench_replies[i]) begin
        logic [47:0] reply;
        int          read;
        reply = bench_replies[i];
        read = int'(reply[43:40]);
        if (reply[47:44] != 4'b1000 || reply[39:0] != 40'h000000C0B5 || read > 5 || served[round + 1 + 12 * read])
          fail($sformatf("soft reset %02h: unexpected reply %012h", bits, reply));
        else
          served[round + 1 + 12 * read] = 1'b1;
      end
    end
    bench_phase = 1'b0;

    first_lost = 0;
    last_lost = 0;
    lost = 0;
    for (int offset = 1; offset <= 72; offset++)
      if (!served[offset]) begin
        if (first_lost == 0)
          first_lost = offset;
        last_lost = offset;
        lost++;
      end
    if (lost == 0)
      $display("soft reset %02h: every read is answered", bits);
    else
      $display("soft reset %02h: reads at beats %0d to %0d after the write get no reply", bits, first_lost, last_lost);
    if (lost != 0 && last_lost - first_lost + 1 != lost)
      fail($sformatf("soft reset %02h: a read between lost ones was served", bits));
    if (lost < least || lost > most)
      fail($sformatf("soft reset %02h: %0d reads lost, %0d to %0d expected", bits, lost, least, most));
  endtask

  // pipeline reset against a stream of pixels
  // At one pixel per core cycle every pixel after the CONTROL write is discarded and
  // counted, those inside the reset and those that find the receiver unaligned after it,
  // so DROPPED_PIXELS must equal the pixels sent. In the first part the line has a gap
  // before the write, and the pixel behind the write must not set STATUS.framing. In
  // the second a pixel that follows a line gap arrives while the reset still runs.
  task automatic send_pixels(input int count);
    for (int pixel = 0; pixel < count; pixel++) begin
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b1;
      pix_packet = 1'b0;
      pix_data = 32'h50A0_50A0 + pixel;
    end
    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b0;
  endtask

  task automatic pipeline_reset_phase(input int lead, input int delay, input int count);
    int saved_dropped;
    saved_dropped = dropped_pixels_read;
    bench_phase = 1'b1;
    bench_replies.delete();
    send_packet({4'd1, 4'd0, 8'h05, 16'h0000});
    send_packet({4'd1, 4'd0, 8'h02, 16'hFFFF});
    repeat (20) @(posedge pix_clk);
    if (lead > 0) begin
      send_pixels(lead);
      repeat (LINE_GAP + 2) @(posedge pix_clk);
    end

    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b1;
    pix_packet = 1'b1;
    pix_data = {4'd1, 4'd0, 8'h01, 16'h0010};
    if (delay > 0) begin
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b0;
      pix_packet = 1'b0;
      repeat (delay - 1) @(posedge pix_clk);
    end
    send_pixels(count);
    repeat (40) @(posedge pix_clk);

    send_packet({4'd2, 4'd1, 8'h05, 16'h0000});
    send_packet({4'd2, 4'd2, 8'h02, 16'h0000});
    #(3000.0);
    bench_phase = 1'b0;

    // the stress figures take DROPPED_PIXELS from the case's own read, not from these
    dropped_pixels_read = saved_dropped;
    if (bench_replies.size() != 2 || field_43_32(bench_replies[0]) != 12'h105 || field_43_32(bench_replies[1]) != 12'h202) begin
      fail($sformatf("pipeline reset in a stream: %0d replies to the reads of DROPPED_PIXELS and STATUS", bench_replies.size()));
      return;
    end
    $display("pipeline reset %0d pixels into a line, %0d idle beats before the pixels: DROPPED_PIXELS %0d of %0d, STATUS %04h",
             lead, delay, field_15_0(bench_replies[0]), count, field_15_0(bench_replies[1]));
    if (field_15_0(bench_replies[0]) != 16'(count))
      fail($sformatf("pipeline reset in a stream: DROPPED_PIXELS is %0d, %0d pixels followed the reset", field_15_0(bench_replies[0]), count));
    if (field_bit(bench_replies[1], 6))
      fail("pipeline reset in a stream: STATUS.framing set by a pixel that the reset discarded");
  endtask

  // receive fifo overflow
  // A burst of packet words with a bad op code arrives at 200 MHz, faster than the core
  // clock reads the fifo, so the fifo fills, STATUS.fifo_overflow is set and a write of
  // 1 clears it. Every word that enters the fifo sets STATUS.packet_error.
  task automatic fifo_overflow_phase();
    real saved_period;
    bench_phase = 1'b1;
    bench_replies.delete();
    send_packet({4'd1, 4'd0, 8'h02, 16'hFFFF});
    repeat (20) @(posedge pix_clk);
    saved_period = pix_period;
    pix_period = 5.0;
    for (int beat = 0; beat < 64; beat++) begin
      @(posedge pix_clk);
      #(0.4 * pix_period);
      pix_valid = 1'b1;
      pix_packet = 1'b1;
      pix_data = {4'd0, 4'd0, 8'h10, 16'(beat)};
    end
    @(posedge pix_clk);
    #(0.4 * pix_period);
    pix_valid = 1'b0;
    pix_packet = 1'b0;
    pix_period = saved_period;
    repeat (40) @(posedge pix_clk);
    send_packet({4'd2, 4'd3, 8'h02, 16'h0000});
    send_packet({4'd1, 4'd0, 8'h02, 16'h0090});
    send_packet({4'd2, 4'd4, 8'h02, 16'h0000});
    #(3000.0);
    bench_phase = 1'b0;
    if (bench_replies.size() != 2 || field_43_32(bench_replies[0]) != 12'h302 || field_43_32(bench_replies[1]) != 12'h402) begin
      fail($sformatf("fifo overflow: %0d replies to two reads of STATUS", bench_replies.size()));
      return;
    end
    $display("fifo overflow: STATUS %04h after the burst, %04h after its clear", field_15_0(bench_replies[0]), field_15_0(bench_replies[1]));
    if (!field_bit(bench_replies[0], 7) || !field_bit(bench_replies[0], 4))
      fail($sformatf("fifo overflow: STATUS %04h after a burst at 200 MHz, fifo_overflow and packet_error expected", field_15_0(bench_replies[0])));
    if (field_bit(bench_replies[1], 7) || field_bit(bench_replies[1], 4))
      fail($sformatf("fifo overflow: STATUS %04h after a write of 1 to fifo_overflow and packet_error", field_15_0(bench_replies[1])));
  endtask

  // test mode during the chip reset
  // With test_mode at 1, res_clk follows core_clk and res_valid is 0, while res_data
  // carries the scan chains' ends and is not judged. test_mode changes only while
  // rst_n is 0, and a read after the reset is served.
  task automatic test_mode_phase();
    int answered;
    bench_phase = 1'b1;
    bench_replies.delete();
    repeat (4) @(posedge pix_clk);
    chip_reset_begin();
    repeat (4) @(posedge core_clk);
    test_mode = 1'b1;
    repeat (2) @(posedge core_clk);
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge core_clk);
      #(0.25 * core_period);
      if (res_clk !== 1'b1 || res_valid !== 1'b0)
        fail($sformatf("test mode: res_clk %b and res_valid %b while core_clk is high", res_clk, res_valid));
      #(0.5 * core_period);
      if (res_clk !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("test mode: res_clk %b and res_valid %b while core_clk is low", res_clk, res_valid));
    end
    test_mode = 1'b0;
    repeat (4) @(posedge core_clk);
    chip_reset_end();
    repeat (20) @(posedge pix_clk);
    send_packet({4'd2, 4'd7, 8'h00, 16'h0000});
    #(3000.0);
    bench_phase = 1'b0;
    answered = 0;
    foreach (bench_replies[i])
      if (bench_replies[i] == {4'b1000, 4'd7, 8'h00, 32'h0000C0B5})
        answered++;
      else
        fail($sformatf("after test mode: unexpected reply %012h", bench_replies[i]));
    if (answered != 1)
      fail("after test mode: the read of ID is not answered");
  endtask

  // memory test length
  // STATUS is read every 16 pixel cycles from 64 cycles after the CONTROL write on.
  // mbist_busy must read 1 until 10,240 core cycles after the accepted start, and 0
  // with mbist_done and mbist_pass from 10,400 core cycles on. Soft resets written
  // with the start run first, for 16 core cycles.
  localparam int MBIST_LEAST = 10240;
  localparam int MBIST_MOST = 10400;
  localparam int POLL_DEPTH = 1024;

  task automatic mbist_timing_phase(input logic [15:0] bits, input int delay);
    real poll_time [POLL_DEPTH];
    real start;
    real elapsed;
    real ended;
    int  polls;
    bit  busy;
    bit  done;
    bench_phase = 1'b1;
    send_packet({4'd1, 4'd0, 8'h02, 16'h0002});
    repeat (20) @(posedge pix_clk);
    bench_replies.delete();

    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b1;
    pix_packet = 1'b1;
    pix_data = {4'd1, 4'd0, 8'h01, bits};
    @(posedge pix_clk);
    start = $realtime + delay * core_period;
    if (bits[6]) begin
      tx_quiet_start = $realtime + 13.0 * core_period;
      tx_quiet_end = $realtime + 18.0 * core_period;
      tx_discard_until = $realtime + 48.0 * core_period;
    end
    #(drive_delay);
    pix_valid = 1'b0;
    pix_packet = 1'b0;
    repeat (62) @(posedge pix_clk);

    polls = 0;
    while (polls < POLL_DEPTH && $realtime < start + (MBIST_MOST + 300) * core_period) begin
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b1;
      pix_packet = 1'b1;
      pix_data = {4'd2, 4'(polls), 8'h02, 16'h0000};
      @(posedge pix_clk);
      poll_time[polls] = $realtime;
      polls++;
      #(drive_delay);
      pix_valid = 1'b0;
      pix_packet = 1'b0;
      repeat (14) @(posedge pix_clk);
    end
    #(3000.0);
    bench_phase = 1'b0;

    if (bench_replies.size() != polls) begin
      fail($sformatf("memory test %02h: %0d replies to %0d reads of STATUS", bits, bench_replies.size(), polls));
      return;
    end
    ended = -1.0;
    foreach (bench_replies[i]) begin
      logic [47:0] reply;
      reply = bench_replies[i];
      elapsed = (poll_time[i] - start) / core_period;
      busy = reply[0];
      done = reply[1];
      if (reply[43:32] != {4'(i), 8'h02})
        fail($sformatf("memory test %02h: reply %012h to read %0d of STATUS", bits, reply, i));
      else if (elapsed <= MBIST_LEAST && !busy)
        fail($sformatf("memory test %02h: mbist_busy is 0 %0.0f core cycles after the start", bits, elapsed));
      else if (elapsed >= MBIST_MOST && (busy || !done || !reply[2]))
        fail($sformatf("memory test %02h: STATUS %04h %0.0f core cycles after the start", bits, reply[15:0], elapsed));
      else if (!busy && ended < 0.0)
        ended = elapsed;
      else if (busy && ended >= 0.0)
        fail($sformatf("memory test %02h: mbist_busy is 1 again %0.0f core cycles after the start", bits, elapsed));
    end
    $display("memory test %02h: mbist_busy fell between %0.0f and %0.0f core cycles after the start", bits,
             ended - 16.0 * pix_period / core_period, ended);
  endtask

  // dropped records against the counter
  task automatic dropped_record_phase();
    int expected;
    int counted;
    bench_phase = 1'b1;
    bench_replies.delete();
    send_packet({4'd2, 4'hB, 8'h06, 16'h0000});
    #(3000.0);
    bench_phase = 1'b0;
    expected = record_count - record_index + record_skipped;
    if (expected > 16'hFFFF)
      expected = 65535;
    if (bench_replies.size() != 1 || field_43_32(bench_replies[0]) != 12'hB06) begin
      fail("no reply to the read of DROPPED_RECORDS");
      return;
    end
    counted = int'(field_15_0(bench_replies[0]));
    $display("back-pressure: %0d of %0d records received, %0d lost, DROPPED_RECORDS %0d, %0d reads refused",
             record_count - expected, record_count, expected, counted, refused_reads);
    if (record_clears == 0 && counted != expected)
      fail($sformatf("DROPPED_RECORDS is %0d, %0d records were lost", counted, expected));
    if (record_clears != 0 && counted > expected)
      fail($sformatf("DROPPED_RECORDS is %0d, only %0d records were lost", counted, expected));

    // a write to an unmapped address changes nothing, any write of DROPPED_RECORDS clears it
    bench_phase = 1'b1;
    bench_replies.delete();
    send_packet({4'd1, 4'd0, 8'h46, 16'h0000});
    send_packet({4'd2, 4'hC, 8'h06, 16'h0000});
    send_packet({4'd1, 4'd0, 8'h06, 16'h5A5A});
    send_packet({4'd2, 4'hD, 8'h06, 16'h0000});
    #(3000.0);
    bench_phase = 1'b0;
    if (bench_replies.size() != 2 || field_43_32(bench_replies[0]) != 12'hC06 || field_43_32(bench_replies[1]) != 12'hD06)
      fail("no replies to the reads of DROPPED_RECORDS around its clear");
    else if (field_15_0(bench_replies[0]) != 16'(counted) || field_15_0(bench_replies[1]) != 16'h0000)
      fail($sformatf("DROPPED_RECORDS reads %0d after an unmapped write and %0d after its clear, expected %0d and 0",
                     field_15_0(bench_replies[0]), field_15_0(bench_replies[1]), counted));
  endtask

  // power windows of the workload
  task automatic workload_figures();
    int  widest;
    int  gap;
    int  run_first;
    int  run_best_first;
    int  run_best_last;
    real line_period;
    real idle_start;
    real idle_end;
    real flush_done;
    real previous;
    widest = -1;
    for (int line = 0; line + 1 < line_total; line++) begin
      gap = line_first[line + 1] - line_last[line];
      if (widest < 0 || gap > line_first[widest + 1] - line_last[widest])
        widest = line;
    end
    if (widest < 1) begin
      fail("workload has no idle stretch between frames");
      return;
    end

    // idle after the passes, between packets of the gap
    line_period = edge_time(line_first[widest]) - edge_time(line_first[widest - 1]);
    flush_done = edge_time(line_first[widest]) + 5.0 * line_period + 200.0 * core_period;
    for (int packet = 0; packet < packet_total; packet++)
      if (packet_beat[packet] > line_last[widest] && packet_beat[packet] < line_first[widest + 1]
          && packet_word[packet][31:28] == 4'd1 && packet_word[packet][23:16] == 8'h01 && packet_word[packet][1])
        if (edge_time(packet_beat[packet]) + 4.0 * line_period + 200.0 * core_period > flush_done)
          flush_done = edge_time(packet_beat[packet]) + 4.0 * line_period + 200.0 * core_period;
    idle_start = 0.0;
    idle_end = 0.0;
    previous = edge_time(line_last[widest]);
    for (int packet = 0; packet <= packet_total; packet++) begin
      real start;
      real finish;
      if (packet < packet_total && (packet_beat[packet] <= line_last[widest] || packet_beat[packet] >= line_first[widest + 1]))
        continue;
      finish = packet < packet_total ? edge_time(packet_beat[packet]) : edge_time(line_first[widest + 1]);
      start = previous + 200.0 * core_period;
      if (start < flush_done)
        start = flush_done;
      if (finish - start > idle_end - idle_start) begin
        idle_start = start;
        idle_end = finish;
      end
      previous = finish;
    end
    for (int result = 0; result < result_total; result++)
      if (result_times[result] < idle_end && result_times[result] + 50.0 * core_period > idle_start)
        idle_start = result_times[result] + 50.0 * core_period;
    if (idle_end - idle_start < 2000.0)
      fail($sformatf("idle window from %0.1f to %0.1f ns is too short", idle_start, idle_end));

    // load over the longest run of lines, from its fifth line
    run_first = 0;
    run_best_first = 0;
    run_best_last = -1;
    for (int line = 0; line < line_total; line++) begin
      if (line > 0 && line_first[line] - line_last[line - 1] > 200)
        run_first = line;
      if (line - run_first > run_best_last - run_best_first) begin
        run_best_first = run_first;
        run_best_last = line;
      end
    end
    if (run_best_last - run_best_first < 5) begin
      fail("workload has no frame of six lines or more");
      return;
    end
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'(idle_end));
    $display("FIGURE load_start_ns %0d", int'(edge_time(line_first[run_best_first + 4])));
    $display("FIGURE load_end_ns %0d", int'(edge_time(line_last[run_best_last])));
    $display("FIGURE latency_margin_cycles %0.2f", least_margin);
  endtask

  // throughput at one pixel per core cycle
  task automatic stress_figures();
    real cycles;
    int  accepted;
    cycles = 0.0;
    for (int line = 0; line < line_total; line++)
      cycles += (edge_time(line_last[line]) - edge_time(line_first[line])) / core_period + 1.0;
    if (dropped_pixels_read < 0) begin
      fail("stress case has no read of DROPPED_PIXELS");
      return;
    end
    accepted = pixel_total - dropped_pixels_read;
    stress_no_drop: assert (dropped_pixels_read == 0)
      else fail($sformatf("%0d pixels dropped at one pixel per core cycle", dropped_pixels_read));
    $display("FIGURE pixels_per_kcycle %0d", int'($floor(1000.0 * accepted / cycles)));
    $display("FIGURE stress_dropped_pixels %0d", dropped_pixels_read);
  endtask

  task automatic final_checks();
    if (result_beats != 0)
      fail($sformatf("a record ended after %0d beats", result_beats));
    if (!back_pressure && !fault_run && record_index != record_count)
      fail($sformatf("%0d of %0d defect records received", record_index, record_count));
    if (!back_pressure && reply_index != reply_count)
      fail($sformatf("%0d of %0d replies received", reply_index, reply_count));
    if (back_pressure) begin
      while (reply_index < reply_count) begin
        if (stim_reads == reply_count && may_be_refused(reply_index)) begin
          refused_reads++;
          reply_index++;
        end else begin
          fail($sformatf("reply %0d never left", reply_index));
          break;
        end
      end
    end
    if (fault_run && !(fault_seen_fail && fault_seen_address))
      fail($sformatf("the faulty cells were not reported, MBIST_FAIL %02h and MBIST_ADDR %0d expected", fault_bits, fault_address % 512));
    if (latency_checked && record_count != 0)
      $display("least latency margin %0.2f core cycles over %0d records", least_margin, record_count);
    $display("FIGURE cycles %0d", int'(($realtime - first_edge) / core_period));
  endtask

  // gating run
  // The case's marks.hex gives the first and last beat of an idle stretch after frame-end passes,
  // the read that waits behind a held peak, the pipeline reset that frees it, and that peak's line and pixel.
  localparam int GATING_MARKS = 5;
  localparam int GATING_WAIT_CYCLES = 200;

  bit          gating_run = 1'b0;
  logic [31:0] gating_marks [0:GATING_MARKS];
  logic [7:0]  gating_beats [$];
  logic [47:0] gating_records [$];
  real         gating_record_times [$];
  logic [47:0] gating_shift = '0;
  int          gating_count = 0;

  initial begin
    wait (stim_count != 0);
    gating_run = (test_name == "gating");
    if (gating_run) begin
      require_file({case_dir, "/marks.hex"});
      gating_marks[0] = '0;
      $readmemh({case_dir, "/marks.hex"}, gating_marks);
      if (int'(gating_marks[0]) != GATING_MARKS)
        fail($sformatf("marks.hex has %0d marks, %0d expected", gating_marks[0], GATING_MARKS));
    end
  end

  // every beat at the result port, and the records that they form
  always @(posedge res_clk) begin
    if (gating_run && outputs_checked && rst_n && res_valid) begin
      gating_beats.push_back(res_data);
      gating_shift = {gating_shift[39:0], res_data};
      gating_count++;
      if (gating_count == 6) begin
        gating_records.push_back(gating_shift);
        gating_record_times.push_back($realtime);
        gating_count = 0;
      end
    end else if (!rst_n) begin
      gating_count = 0;
    end
  end

  function automatic int gating_reply(input int beat);
    logic [11:0] request;
    request = stim[beat + 1][27:16];
    for (int i = 0; i < gating_records.size(); i++)
      if (field_bit(gating_records[i], 47) && field_43_32(gating_records[i]) == request && gating_record_times[i] > edge_time(beat))
        return i;
    return -1;
  endfunction

  // checks that the model leaves open
  task automatic gating_case_checks();
    real         idle_first;
    real         idle_last;
    real         reset_time;
    real         wait_time;
    int          held;
    int          reply;
    int          quiet_reads;
    int          quiet_records;
    logic [47:0] quiet_record;
    // by register address; a plain array, since Icarus has no associative arrays
    logic [15:0] first_value [0:255];
    bit          first_seen [0:255];
    idle_first = edge_time(int'(gating_marks[1]));
    idle_last = edge_time(int'(gating_marks[2]));

    // idle stretch after the passes
    quiet_records = 0;
    foreach (gating_records[i])
      if (!field_bit(gating_records[i], 47) && gating_record_times[i] > idle_first && gating_record_times[i] < idle_last) begin
        if (quiet_records == 0)
          quiet_record = gating_records[i];
        quiet_records++;
      end
    if (quiet_records != 0)
      fail($sformatf("%0d defect records left in the idle stretch after the passes, the first %012h", quiet_records, quiet_record));
    quiet_reads = 0;
    for (int read = 0; read < read_total; read++) begin
      logic [7:0]  address;
      logic [15:0] value;
      if (edge_time(read_beat[read]) < idle_first || edge_time(read_beat[read]) > idle_last)
        continue;
      quiet_reads++;
      reply = gating_reply(read_beat[read]);
      address = stim[read_beat[read] + 1][23:16];
      if (reply < 0) begin
        fail($sformatf("no reply to the read of %02h in the idle stretch", address));
        continue;
      end
      value = field_15_0(gating_records[reply]);
      if (address == 8'h02 && value[10])
        fail($sformatf("STATUS %04h shows pipeline_busy in the idle stretch", value));
      else if (address != 8'h02 && first_seen[address] && first_value[address] != value)
        fail($sformatf("register %02h reads %04h and later %04h in the idle stretch", address, first_value[address], value));
      else if (!first_seen[address]) begin
        first_value[address] = value;
        first_seen[address] = 1'b1;
      end
    end
    if (quiet_reads < 8)
      fail($sformatf("%0d reads in the idle stretch, 8 expected", quiet_reads));

    // read behind a held peak
    held = gating_reply(int'(gating_marks[3]));
    reset_time = edge_time(int'(gating_marks[4]));
    if (held < 0) begin
      fail("the read behind the held peak is never answered");
    end else begin
      wait_time = (gating_record_times[held] - reset_time) / core_period;
      $display("held peak: the read is answered %0.1f core cycles after the pipeline reset's packet", wait_time);
      if (wait_time <= 0.0)
        fail("the read behind the held peak is answered before the pipeline reset");
      else if (wait_time > GATING_WAIT_CYCLES)
        fail($sformatf("the read behind the held peak is answered %0.1f core cycles after the pipeline reset", wait_time));
    end
    foreach (gating_records[i])
      if (!field_bit(gating_records[i], 47) && gating_record_times[i] > edge_time(int'(gating_marks[3]))
          && field_43_22(gating_records[i]) == {2'b00, gating_marks[5][19:0]})
        fail($sformatf("defect record %012h of the held peak left after the pipeline reset", gating_records[i]));
  endtask

  // transmitter reset while back-pressure holds a record part-way
  // A reply is cut after its first beats by res_ready at 0, a transmitter reset follows, and
  // once res_ready is back the next six beats must be exactly the reply to a read sent after it.
  task automatic transmitter_stall_phase();
    logic [47:0] expected;
    logic [15:0] dropped;
    real         sampled;
    int          first;
    int          cut;
    int          sent;
    int          waited;
    bench_phase = 1'b1;
    bench_replies.delete();
    send_packet({4'd2, 4'd7, 8'h06, 16'h0000});
    #(3000.0);
    if (bench_replies.size() != 1 || field_43_32(bench_replies[0]) != 12'h706) begin
      fail("transmitter stall: no reply to the read of DROPPED_RECORDS");
      bench_phase = 1'b0;
      return;
    end
    dropped = field_15_0(bench_replies[0]);

    // first beats of a reply, then res_ready low
    first = gating_beats.size();
    send_packet({4'd2, 4'd8, 8'h00, 16'h0000});
    waited = 0;
    while (gating_beats.size() == first && waited < 400) begin
      @(posedge res_clk);
      #(0.1);
      waited++;
    end
    ready_held = 1'b1;
    repeat (20) @(posedge res_clk);
    sent = gating_beats.size() - first;
    $display("transmitter stall: %0d beats of the reply left before res_ready fell", sent);
    if (sent < 1 || sent > 5)
      fail($sformatf("transmitter stall: %0d beats of the reply left, the reset must meet a part of a record", sent));

    // transmitter reset
    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b1;
    pix_packet = 1'b1;
    pix_data = {4'd1, 4'd0, 8'h01, 16'h0040};
    @(posedge pix_clk);
    sampled = $realtime;
    tx_quiet_start = sampled + 13.0 * core_period;
    tx_quiet_end = sampled + 18.0 * core_period;
    tx_discard_until = sampled + 48.0 * core_period;
    #(drive_delay);
    pix_valid = 1'b0;
    pix_packet = 1'b0;
    #(60.0 * core_period);
    cut = gating_beats.size();
    gating_count = 0;
    if (cut != first + sent)
      fail($sformatf("transmitter stall: %0d beats left while res_ready was 0", cut - first - sent));

    // res_ready back, then a read
    ready_held = 1'b0;
    tx_discard_until = $realtime + 10.0 * core_period;
    #(20.0 * core_period);
    send_packet({4'd2, 4'd9, 8'h00, 16'h0000});
    #(3000.0);
    expected = {4'b1000, 4'd9, 8'h00, 32'h0000C0B5};
    if (gating_beats.size() - cut != 6)
      fail($sformatf("transmitter stall: %0d beats after the reset, the six of one reply expected", gating_beats.size() - cut));
    for (int beat = 0; beat < 6 && cut + beat < gating_beats.size(); beat++)
      if (gating_beats[cut + beat] != expected[47 - 8 * beat -: 8])
        fail($sformatf("transmitter stall: beat %0d after the reset is %02h, expected %02h of reply %012h",
                       beat, gating_beats[cut + beat], expected[47 - 8 * beat -: 8], expected));

    // the cut reply is no defect record
    bench_replies.delete();
    send_packet({4'd2, 4'd10, 8'h06, 16'h0000});
    #(3000.0);
    bench_phase = 1'b0;
    if (bench_replies.size() != 1 || field_43_32(bench_replies[0]) != 12'hA06)
      fail("transmitter stall: no reply to the second read of DROPPED_RECORDS");
    else if (field_15_0(bench_replies[0]) != dropped)
      fail($sformatf("transmitter stall: DROPPED_RECORDS went from %0d to %0d", dropped, field_15_0(bench_replies[0])));
  endtask

  // write at the pixel-side release of the chip reset
  // rst_n rises just after a pixel clock edge. A write sampled two edges later is still inside
  // the synchroniser's hold and is ignored, one sampled three edges later is taken.
  task automatic reset_release_phase();
    logic [15:0] written;
    logic [15:0] expected;
    bench_phase = 1'b1;
    for (int round = 0; round < 2; round++) begin
      written = round == 0 ? 16'h0456 : 16'h0789;
      expected = round == 0 ? 16'h0100 : written;
      bench_replies.delete();
      @(posedge pix_clk);
      #(drive_delay);
      chip_reset_begin();
      repeat (6) @(posedge pix_clk);
      #(drive_delay);
      chip_reset_end();
      gating_count = 0;
      repeat (round + 1) @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b1;
      pix_packet = 1'b1;
      pix_data = {4'd1, 4'd0, 8'h10, written};
      @(posedge pix_clk);
      #(drive_delay);
      pix_data = {4'd2, 4'(12 + round), 8'h10, 16'h0000};
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b0;
      pix_packet = 1'b0;
      #(3000.0);
      if (bench_replies.size() != 1 || field_47_16(bench_replies[0]) != {4'b1000, 4'(12 + round), 8'h10, 16'h0000})
        fail($sformatf("write sampled %0d pixel edges after rst_n rose: %0d replies to the read of THRESHOLD", round + 2, bench_replies.size()));
      else if (field_15_0(bench_replies[0]) != expected)
        fail($sformatf("write sampled %0d pixel edges after rst_n rose: THRESHOLD reads %04h, expected %04h",
                       round + 2, field_15_0(bench_replies[0]), expected));
      else
        $display("write sampled %0d pixel edges after rst_n rose: THRESHOLD reads %04h", round + 2, expected);
    end
    bench_phase = 1'b0;
  endtask

  task automatic gating_phases();
    gating_case_checks();
    transmitter_stall_phase();
    reset_release_phase();
  endtask

  // watchdog
  initial begin
    real limit;
    wait (stim_count != 0);
    limit = 20000.0 + (stim_count + 1000) * pix_period + 400000.0;
    #(limit);
    $display("BENCH FAIL watchdog at %s", now_text());
    $finish;
  end

  initial begin
    release_time = 0.0;
    result_shift = '0;
    last_result_time = 0.0;
    last_result_edge = 0.0;
    result_total = 0;
    record_index = 0;
    record_skipped = 0;
    pixel_position_notes = 0;
    order_valid = 1'b0;
    order_frame = '0;
    order_line = 0;
    order_pixel = 0;
    least_margin = 1.0e9;
    reply_index = 0;
    refused_reads = 0;
    bench_phase = 1'b0;
    mbist_over = 1'b0;
    fault_seen_fail = 1'b0;
    fault_seen_address = 1'b0;
    dropped_pixels_read = -1;
    line_total = 0;
    pixel_total = 0;
    pixel_in_line = 0;
    last_pixel_beat = -1;
    packet_total = 0;
    read_total = 0;
    record_clears = 0;
    first_edge = 0.0;
    stim_end_time = 0.0;
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      reply_accepted[i] = 1'b0;
      reply_done[i] = 0.0;
    end

    setup_run();
    back_pressure_on = back_pressure;
    pix_valid = 1'b0;
    pix_packet = 1'b0;
    pix_data = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = random_start ? 1'b1 : 1'b0;
    load_case();
    if (errors != 0) begin
      $display("BENCH FAIL case %s cannot be used", case_dir);
      $finish;
    end
    clocks_on = 1'b1;

    // chip reset, from a random state in the reset run
    if (random_start) begin
      #(97.1);
      rst_n = 1'b0;
    end
    #(123.4);
    chip_reset_end();
    repeat (4) @(posedge core_clk);
    outputs_checked = 1'b1;
    repeat (20) @(posedge pix_clk);

    drive_stimulus();
    drain();
    if (test_name == "resets") begin
      reset_crossing_phase();
      soft_reset_phase(16'h0020, 14, 21);
      soft_reset_phase(16'h0040, 13, 15);
      soft_reset_phase(16'h0010, 0, 0);
      soft_reset_phase(16'h0070, 14, 21);
      test_mode_phase();
    end
    if (test_name == "stress") begin
      pipeline_reset_phase(100, 0, 60);
      pipeline_reset_phase(0, 5, 60);
      fifo_overflow_phase();
    end
    if (test_name == "mbist") begin
      mbist_timing_phase(16'h0004, 0);
      mbist_timing_phase(16'h0077, 16);
    end
    if (test_name == "gating")
      gating_phases();
    if (back_pressure)
      dropped_record_phase();
    final_checks();
    if (test_name == "workload")
      workload_figures();
    if (test_name == "stress")
      stress_figures();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
