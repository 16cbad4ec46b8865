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
      "stress", "resets", "config", "frames", "dense", "errors", "slow", "long_frame": case_name = test_name;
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
    if (test_name == "long_frame")
      long_frame_load();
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
      // one $isunknown a signal: Icarus 13, which runs the timed memory test, finds a concatenation of
      // known wires unknown
      if ($isunknown(res_valid) || $isunknown(res_data) || $isunknown(res_clk))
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

  // defect records that the directed phases collect
  bit          phase_records_on = 1'b0;
  logic [47:0] phase_records [$];
  real         phase_record_times [$];

  function automatic void check_defect(input logic [47:0] record, input real finished);
    logic [2:0] frame;
    int         line;
    int         pixel;
    int         next;
    if (test_name == "long_frame") begin
      long_frame_record(record, finished);
      return;
    end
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
    if (phase_records_on) begin
      phase_records.push_back(record);
      phase_record_times.push_back(finished);
      return;
    end
    threshold_peak_check(record, 1'b0);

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

  // soft reset against reads
  // Each round samples the CONTROL write in its own part of the core clock period and follows it with
  // reads of ID. In the first 12 rounds a read follows every 12 beats from a different first beat, so
  // every beat from 1 to 72 is tried once, and the reads that get no reply must form one run. The other
  // rounds read at beats 1 and 2 and at every beat near the end of the reset. Every read is judged against
  // the reset's extent.
  localparam int RESET_ROUNDS = 12;
  localparam int RESET_EDGE_ROUNDS = 16;

  task automatic soft_reset_phase(input logic [15:0] bits);
    real first_refused;
    real last_refused;
    real first_taken;
    real after;
    bit  served [1:72];
    int  offsets [16];
    bit  answered [16];
    int  reads;
    int  first_lost;
    int  last_lost;
    int  lost;
    real write_edge;
    int  cycles;
    int  sent;
    reset_extent(bits, 1'b1, first_refused, last_refused, first_taken);
    bench_phase = 1'b1;
    for (int round = 0; round < RESET_ROUNDS + RESET_EDGE_ROUNDS; round++) begin
      reads = 0;
      for (int offset = 1; offset <= 72 && reads < 16; offset++) begin
        after = offset * pix_period;
        if (round < RESET_ROUNDS ? (offset - 1) % 12 == round
                                 : offset <= 2 || (after > last_refused - 2.0 * pix_period && after < first_taken + 2.0 * pix_period)) begin
          offsets[reads] = offset;
          answered[reads] = 1'b0;
          reads++;
        end
      end

      bench_replies.delete();
      pix_edge_at_phase(round % RESET_EDGE_ROUNDS, RESET_EDGE_ROUNDS);
      #(drive_delay);
      pix_valid = 1'b1;
      pix_packet = 1'b1;
      pix_data = {4'd1, 4'd0, 8'h01, bits};
      sent = 0;
      for (int offset = 1; offset <= offsets[reads - 1]; offset++) begin
        @(posedge pix_clk);
        if (offset == 1) begin
          control_sampled(pix_data, $realtime);
          write_edge = $realtime;
        end
        #(drive_delay);
        pix_valid = (sent < reads && offsets[sent] == offset);
        pix_packet = 1'b1;
        pix_data = {4'd2, 4'(sent), 8'h00, 16'h0000};
        if (pix_valid)
          sent++;
      end
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b0;
      pix_packet = 1'b0;
      #(1500.0);
      foreach (bench_replies[i]) begin
        logic [47:0] reply;
        int          read;
        reply = bench_replies[i];
        read = int'(reply[43:40]);
        if (reply[47:44] != 4'b1000 || reply[39:0] != 40'h000000C0B5 || read >= reads || answered[read])
          fail($sformatf("soft reset %02h: unexpected reply %012h", bits, reply));
        else
          answered[read] = 1'b1;
      end

      // extent of the reset
      for (int read = 0; read < reads; read++) begin
        after = offsets[read] * pix_period;
        if (round < RESET_ROUNDS)
          served[offsets[read]] = answered[read];
        if (answered[read] && after >= first_refused - 0.001 && after <= last_refused + 0.001)
          fail($sformatf("soft reset %02h: a read sampled %0.1f ns after the write was answered, none is from %0.1f to %0.1f ns",
                         bits, after, first_refused, last_refused));
        if (!answered[read] && after >= first_taken - 0.001)
          fail($sformatf("soft reset %02h: a read sampled %0.1f ns after the write got no reply, every one from %0.1f ns is answered",
                         bits, after, first_taken));
        // without the receiver reset the end is exact in core cycles: a read served in one of the 16 cycles
        // after the write's is refused by the transmitter reset, and one served in the first cycle after them
        // or later is answered
        if (!bits[5]) begin
          cycles = served_cycle(write_edge + after) - served_cycle(write_edge);
          if (answered[read] && bits[6] && cycles >= 1 && cycles <= 16)
            fail($sformatf("soft reset %02h: a read sampled %0.1f ns after the write and served %0d core cycles after it was answered",
                           bits, after, cycles));
          if (!answered[read] && !(bits[6] && cycles >= 1 && cycles <= 16))
            fail($sformatf("soft reset %02h: a read sampled %0.1f ns after the write and served %0d core cycles after it got no reply",
                           bits, after, cycles));
        end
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
    bench_phase = 1'b1;
    bench_replies.delete();
    send_packet({4'd1, 4'd0, 8'h02, 16'hFFFF});
    repeat (20) @(posedge pix_clk);
    packet_burst(64, 5.0);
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
    threshold_peak_check('0, 1'b1);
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

  // peaks at the threshold
  // With +threshold_peaks the case's peaks.hex lists target peaks in record order. A mark holds the index
  // of the first expected record at or after its peak, the peak's level against the line's THRESHOLD,
  // whether it must leave a record, and its frame, line and pixel. Marks are judged as the records arrive,
  // ahead of the record stream's own checks, so that a missing record is reported before the records
  // behind it fail to match. Frame numbers wrap and start again after a chip reset, so the marks are
  // ordered by the index, and each record is placed in the expected stream by its position and amplitude.
  localparam int PEAK_MARKS = 128;

  bit          peaks_run = 1'b0;
  logic [47:0] peak_marks [0:PEAK_MARKS];
  int          peak_next = 1;
  int          peak_position = 0;
  string       peak_levels [4] = '{"below THRESHOLD", "one below THRESHOLD", "at THRESHOLD", "above THRESHOLD"};

  initial begin
    wait (stim_count != 0);
    peaks_run = $test$plusargs("threshold_peaks");
    if (peaks_run) begin
      require_file({case_dir, "/peaks.hex"});
      peak_marks[0] = '0;
      $readmemh({case_dir, "/peaks.hex"}, peak_marks);
      if (peak_marks[0] == 0 || peak_marks[0] > PEAK_MARKS)
        fail($sformatf("peaks.hex of %s has %0d marks", case_dir, peak_marks[0]));
    end
  end

  function automatic void threshold_peak_check(input logic [47:0] record, input bit run_end);
    logic [47:0] mark;
    int          position;
    string       where;
    position = record_count;
    if (!run_end) begin
      position = peak_position;
      for (int index = peak_position; index < record_count; index++) begin
        if (records[index + 1][46:22] == record[46:22] && records[index + 1][15:0] == record[15:0]) begin
          position = index;
          peak_position = index + 1;
          break;
        end
      end
    end
    while (peaks_run && peak_next <= int'(peak_marks[0]) && peak_next <= PEAK_MARKS) begin
      mark = peak_marks[peak_next];
      if (int'(mark[47:32]) > position)
        return;
      where = $sformatf("threshold case %s: peak %s at frame %0d line %0d pixel %0d", case_dir,
                        peak_levels[mark[31:30]], mark[24:22], mark[21:10], mark[9:0]);
      if (!run_end && record[46:22] == mark[24:0]) begin
        if (!mark[28])
          fail({where, " left a record"});
      end else if (mark[28]) begin
        fail({where, " left no record"});
      end
      peak_next++;
    end
  endfunction

  // long frame
  // The case gives the frame's distinct lines, which the frame repeats in turn, and the records of a
  // short frame of the same length modulo their count. A line of the long frame takes the records of
  // the short frame's line at the same place in that cycle and with the same neighbours at the frame's
  // ends, with its own line number saturated at 4095. The frame end is a packet word inside the last line.
  localparam int LONG_LINE_PIXELS = 1024;
  localparam int LONG_PIXEL_DEPTH = 1 << 16;
  localparam int LONG_TABLE_DEPTH = 1 << 14;
  localparam int LONG_TABLE_LINES = 1 << 10;

  logic [31:0] long_pixels [0:LONG_PIXEL_DEPTH];
  logic [31:0] long_shape [0:6];
  logic [79:0] long_table [0:LONG_TABLE_DEPTH];
  int          long_table_first [0:LONG_TABLE_LINES];
  int          long_table_count [0:LONG_TABLE_LINES];
  real         long_line_start [];
  int          long_lines = 0;
  int          long_distinct;
  int          long_table_lines;
  int          long_tail;
  int          long_blank;
  int          long_end_pixel;
  int          long_expected = 0;
  int          long_checked = 0;
  int          long_line = 0;
  int          long_entry = 0;
  real         long_least_margin = 1.0e9;
  int          long_mismatches = 0;
  string       long_least_record = "none";
  int          long_failed_line = -1;

  function automatic int long_source_line(input int line);
    int middle;
    middle = long_table_lines - long_tail;
    if (line < middle)
      return line;
    if (line >= long_lines - long_tail)
      return line - (long_lines - long_table_lines);
    return middle - long_distinct + (line - middle) % long_distinct;
  endfunction

  task automatic long_frame_load();
    string files [3] = '{"lines.hex", "frame.hex", "expect.hex"};
    int    line;
    foreach (files[i])
      require_file({case_dir, "/", files[i]});
    long_pixels[0] = '0;
    long_shape[0] = '0;
    long_table[0] = '0;
    $readmemh({case_dir, "/lines.hex"}, long_pixels);
    $readmemh({case_dir, "/frame.hex"}, long_shape);
    $readmemh({case_dir, "/expect.hex"}, long_table);
    if (long_shape[0] != 6) begin
      fail($sformatf("frame.hex of %s has %0d entries, 6 expected", case_dir, long_shape[0]));
      return;
    end
    long_lines = int'(long_shape[1]);
    long_distinct = int'(long_shape[2]);
    long_table_lines = int'(long_shape[3]);
    long_tail = int'(long_shape[4]);
    long_blank = int'(long_shape[5]);
    long_end_pixel = int'(long_shape[6]);
    if (long_distinct < 1 || long_distinct * LONG_LINE_PIXELS != int'(long_pixels[0]) || long_pixels[0] >= LONG_PIXEL_DEPTH
        || long_table_lines > LONG_TABLE_LINES || long_table_lines < long_tail + long_distinct
        || long_lines < long_table_lines || (long_lines - long_table_lines) % long_distinct != 0
        || long_table[0] >= LONG_TABLE_DEPTH || long_blank < LINE_GAP) begin
      fail($sformatf("long-frame case %s is inconsistent", case_dir));
      return;
    end

    // table entries by line
    for (int source = 0; source < long_table_lines; source++) begin
      long_table_first[source] = 0;
      long_table_count[source] = 0;
    end
    line = 0;
    for (int entry = 0; entry < int'(long_table[0]); entry++) begin
      if (int'(long_table[entry + 1][43:32]) < line || int'(long_table[entry + 1][43:32]) >= long_table_lines) begin
        fail($sformatf("expect.hex of %s is out of line order at entry %0d", case_dir, entry));
        return;
      end
      line = int'(long_table[entry + 1][43:32]);
      if (long_table_count[line] == 0)
        long_table_first[line] = entry;
      long_table_count[line]++;
    end
    for (int frame_line = 0; frame_line < long_lines; frame_line++)
      long_expected += long_table_count[long_source_line(frame_line)];
    long_line_start = new[long_lines];
    $display("long frame: %0d lines cycling through %0d, %0d records expected", long_lines, long_distinct, long_expected);
  endtask

  function automatic real long_frame_time();
    if (long_lines == 0)
      return 0.0;
    return (long_lines + 8.0) * (LONG_LINE_PIXELS + long_blank + 1) * pix_period;
  endfunction

  function automatic string long_fields(input logic [47:0] record);
    return $sformatf("%012h (line %0d, pixel %0d, suppressed %0d, amplitude %0d)", record, record[43:32], record[31:22],
                     record[21:16], $signed(record[15:0]));
  endfunction

  // next expected record, and its table entry with the line field of the long frame
  function automatic logic [79:0] long_next_entry();
    logic [79:0] entry;
    while (long_line < long_lines && long_entry >= long_table_count[long_source_line(long_line)]) begin
      long_line++;
      long_entry = 0;
    end
    if (long_line >= long_lines)
      return '0;
    entry = long_table[long_table_first[long_source_line(long_line)] + long_entry + 1];
    entry[43:32] = long_line > 4095 ? 12'd4095 : 12'(long_line);
    return entry;
  endfunction

  function automatic void long_frame_record(input logic [47:0] record, input real finished);
    logic [79:0] entry;
    logic [47:0] expected;
    int          offset;
    int          span;
    real         latency;
    real         lower;
    real         upper;
    entry = long_next_entry();
    if (long_line >= long_lines) begin
      fail({"long frame: unexpected record ", long_fields(record)});
      return;
    end
    expected = entry[47:0];
    long_entry++;
    long_checked++;
    // the first wrong record of each line fails, so that the error limit still reaches later lines
    if (record !== expected) begin
      long_mismatches++;
      if (long_line != long_failed_line)
        fail($sformatf("long frame: record %0d is %s, expected %s", long_checked - 1, long_fields(record), long_fields(expected)));
      long_failed_line = long_line;
      return;
    end

    // latency from the centre pixel
    offset = entry[63:48];
    span = entry[79:64];
    latency = finished - (long_line_start[long_line] + offset * pix_period);
    lower = span * pix_period + 32.0 * core_period;
    upper = span * pix_period + 64.0 * core_period;
    if (latency < lower || latency > upper)
      fail($sformatf("long frame: record %s left %0.1f ns after its pixel, outside %0.1f to %0.1f ns",
                     long_fields(record), latency, lower, upper));
    if ((upper - latency) / core_period < long_least_margin) begin
      long_least_margin = (upper - latency) / core_period;
      long_least_record = long_fields(record);
    end
  endfunction

  task automatic long_frame_phase();
    real limit;
    long_line = 0;
    long_entry = 0;
    long_checked = 0;

    // lines in turn, with the frame end before pixel long_end_pixel of the last
    for (int line = 0; line < long_lines; line++) begin
      for (int pixel = 0; pixel < LONG_LINE_PIXELS; pixel++) begin
        if (line == long_lines - 1 && pixel == long_end_pixel) begin
          @(posedge pix_clk);
          #(drive_delay);
          pix_valid = 1'b1;
          pix_packet = 1'b1;
          pix_data = {4'd1, 4'd0, 8'h01, 16'h0002};
        end
        @(posedge pix_clk);
        if (pixel == 0)
          long_line_start[line] = $realtime + pix_period;
        #(drive_delay);
        pix_valid = 1'b1;
        pix_packet = 1'b0;
        pix_data = long_pixels[(line % long_distinct) * LONG_LINE_PIXELS + pixel + 1];
      end
      @(posedge pix_clk);
      #(drive_delay);
      pix_valid = 1'b0;
      if (line < long_lines - 1)
        repeat (long_blank - 1) @(posedge pix_clk);
      if (line % 1024 == 1023)
        $display("long frame: %0d lines sent, %0d records checked at %s", line + 1, long_checked, now_text());
    end

    // records of the passes after the frame end
    limit = long_line_start[long_lines - 1] + 5.0 * (LONG_LINE_PIXELS + long_blank) * pix_period + 200.0 * core_period;
    while ($realtime < limit && long_checked < long_expected)
      #(1000.0);
    #(3000.0);
    if (long_mismatches != 0)
      fail($sformatf("long frame: %0d of %0d records wrong", long_mismatches, long_checked));
    if (long_checked < long_expected)
      fail($sformatf("long frame: %0d of %0d records received, the first missing one is %s", long_checked, long_expected,
                     long_fields(long_next_entry())));

    // counters after the frame
    bench_phase = 1'b1;
    bench_replies.delete();
    send_packet({4'd2, 4'd1, 8'h08, 16'h0000});
    send_packet({4'd2, 4'd2, 8'h05, 16'h0000});
    send_packet({4'd2, 4'd3, 8'h06, 16'h0000});
    #(3000.0);
    bench_phase = 1'b0;
    if (bench_replies.size() != 3 || field_43_32(bench_replies[0]) != 12'h108 || field_43_32(bench_replies[1]) != 12'h205
        || field_43_32(bench_replies[2]) != 12'h306) begin
      fail($sformatf("long frame: %0d replies to the reads of LINE_COUNT, DROPPED_PIXELS and DROPPED_RECORDS", bench_replies.size()));
      return;
    end
    if (field_15_0(bench_replies[0]) != 16'(long_lines > 65535 ? 65535 : long_lines) || field_15_0(bench_replies[1]) != 0
        || field_15_0(bench_replies[2]) != 0)
      fail($sformatf("long frame: LINE_COUNT %0d, DROPPED_PIXELS %0d and DROPPED_RECORDS %0d after the frame", field_15_0(bench_replies[0]),
                     field_15_0(bench_replies[1]), field_15_0(bench_replies[2])));
    $display("long frame: %0d lines, %0d of %0d records checked, least latency margin %0.2f core cycles, record %s",
             long_lines, long_checked, long_expected, long_least_margin, long_least_record);
  endtask

  // directed phases
  localparam int LINE_PIXELS = 1024;

  real         core_rise = 0.0;

  always @(posedge core_clk)
    core_rise = $realtime;

  // time that the directed phases add to a run
  function automatic real directed_phase_time();
    case (test_name)
      "resets": return 900000.0;
      "frames": return 1200000.0;
      "stress": return 200000.0;
      "slow": return 200000.0;
      default: return 0.0;
    endcase
  endfunction

  // the transmitter reset's quiet window starts at the edge that samples its write
  function automatic void control_sampled(input logic [31:0] word, input real sampled);
    if (word[31:28] == 4'd1 && word[23:16] == 8'h01 && word[6]) begin
      tx_quiet_start = sampled + 13.0 * core_period;
      tx_quiet_end = sampled + 18.0 * core_period;
      tx_discard_until = sampled + 48.0 * core_period;
    end
  endfunction

  task automatic send_control(input logic [15:0] bits, output real sampled);
    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b1;
    pix_packet = 1'b1;
    pix_data = {4'd1, 4'd0, 8'h01, bits};
    @(posedge pix_clk);
    sampled = $realtime;
    control_sampled(pix_data, sampled);
    #(drive_delay);
    pix_valid = 1'b0;
    pix_packet = 1'b0;
  endtask

  // a line of random or equal pixels, with a packet word before pixel cut
  task automatic send_line(input bit equal, input int cut, input logic [31:0] word);
    for (int pixel = 0; pixel < LINE_PIXELS; pixel++) begin
      if (pixel == cut) begin
        @(posedge pix_clk);
        #(drive_delay);
        pix_valid = 1'b1;
        pix_packet = 1'b1;
        pix_data = word;
      end
      @(posedge pix_clk);
      if (pixel == cut)
        control_sampled(word, $realtime);
      #(drive_delay);
      pix_valid = 1'b1;
      pix_packet = 1'b0;
      pix_data = equal ? 32'h4080_4080 : $urandom;
    end
    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b0;
    pix_packet = 1'b0;
  endtask

  // a read of the bench's own, with the edge that samples it and the last beat of its reply
  task automatic phase_read(input logic [7:0] address, input logic [3:0] tag, input real limit,
                            output int value, output real sampled, output real finished);
    int first;
    first = bench_replies.size();
    value = -1;
    finished = -1.0;
    @(posedge pix_clk);
    #(drive_delay);
    pix_valid = 1'b1;
    pix_packet = 1'b1;
    pix_data = {4'd2, tag, address, 16'h0000};
    @(posedge pix_clk);
    sampled = $realtime;
    #(drive_delay);
    pix_valid = 1'b0;
    pix_packet = 1'b0;
    while (value < 0 && $realtime < sampled + limit) begin
      @(posedge res_clk);
      #(0.1);
      for (int i = first; i < bench_replies.size(); i++)
        if (field_43_32(bench_replies[i]) == {tag, address}) begin
          value = int'(field_15_0(bench_replies[i]));
          finished = last_result_time;
        end
    end
  endtask

  // observation settings: a(x) follows the residual of the centre line, and every peak passes
  task automatic observation_settings();
    for (int tap = 0; tap < 5; tap++)
      send_packet({4'd1, 4'd0, 8'h20 + 8'(tap), tap == 2 ? 16'd127 : 16'd0});
    for (int tap = 0; tap < 5; tap++)
      send_packet({4'd1, 4'd0, 8'h28 + 8'(tap), tap == 2 ? 16'd1 : 16'd0});
    send_packet({4'd1, 4'd0, 8'h12, 16'h0000});
    send_packet({4'd1, 4'd0, 8'h10, 16'h8000});
  endtask

  // memory-test start and frame end in one write
  // After a frame of five lines the start is accepted, so the test ends the frame and the frame end finds
  // none. No defect record may leave from the write on, during the test or in the four line periods after it.
  task automatic mbist_frame_end_phase(input logic [15:0] bits);
    real written;
    real sampled;
    real finished;
    int  status;
    int  failed;
    int  late;
    bench_phase = 1'b1;
    phase_records_on = 1'b1;
    phase_records.delete();
    phase_record_times.delete();
    observation_settings();
    send_packet({4'd1, 4'd0, 8'h02, 16'hFFFF});
    repeat (LINE_GAP + 8) @(posedge pix_clk);
    for (int line = 0; line < 5; line++) begin
      send_line(1'b0, -1, '0);
      repeat (LINE_GAP - 1) @(posedge pix_clk);
    end
    repeat (400) @(posedge pix_clk);
    send_control(bits, written);

    #((MBIST_MOST + 16 + 40) * core_period);
    phase_read(8'h02, 4'd1, 3000.0, status, sampled, finished);
    phase_read(8'h03, 4'd2, 3000.0, failed, sampled, finished);
    repeat (4 * (LINE_PIXELS + LINE_GAP)) @(posedge pix_clk);
    bench_phase = 1'b0;
    phase_records_on = 1'b0;

    late = 0;
    foreach (phase_records[i])
      if (phase_record_times[i] > written) begin
        if (late == 0)
          fail($sformatf("memory test with CONTROL %04h: defect record %012h left %0.0f core cycles after the write",
                         bits, phase_records[i], (phase_record_times[i] - written) / core_period));
        late++;
      end
    if (late != 0)
      fail($sformatf("memory test with CONTROL %04h: %0d defect records left after the write", bits, late));
    if (status < 0 || failed < 0)
      fail($sformatf("memory test with CONTROL %04h: no reply to the reads of STATUS and MBIST_FAIL", bits));
    else if (status[2:0] != 3'b110 || failed != 0)
      fail($sformatf("memory test with CONTROL %04h: STATUS %04h and MBIST_FAIL %02h after the test", bits, status, failed));
    else if (late == 0)
      $display("memory test with CONTROL %04h after a frame: STATUS %04h, MBIST_FAIL %02h, no defect record after the write",
               bits, status, failed);
  endtask

  // read after a line cut by a receiver or transmitter reset
  // The reset is a packet word before pixel 300 of the fifth line, whose pass holds candidate peaks, and the
  // rest of the line follows. The cut pass must be dropped, so a later read of STATUS is answered as in an
  // idle chip, whose reply ends at most one pix_clk cycle plus 19 core cycles after the edge that samples it.
  task automatic cut_line_read_phase(input logic [15:0] bits);
    real sampled;
    real finished;
    real limit;
    int  status;
    bench_phase = 1'b1;
    phase_records_on = 1'b1;
    observation_settings();
    send_packet({4'd1, 4'd0, 8'h02, 16'hFFFF});
    repeat (LINE_GAP + 8) @(posedge pix_clk);
    for (int line = 0; line < 5; line++) begin
      send_line(1'b0, line == 4 ? 300 : -1, {4'd1, 4'd0, 8'h01, bits});
      repeat (19) @(posedge pix_clk);
    end
    repeat (200) @(posedge pix_clk);

    limit = pix_period + 20.0 * core_period;
    phase_read(8'h02, 4'd3, limit + 2000.0, status, sampled, finished);
    bench_phase = 1'b0;
    phase_records_on = 1'b0;
    if (status < 0)
      fail($sformatf("line cut by CONTROL %04h: no reply to a read of STATUS within %0.0f ns", bits, limit + 2000.0));
    else if (finished - sampled > limit)
      fail($sformatf("line cut by CONTROL %04h: the reply to a read of STATUS ended %0.1f ns after its edge, %0.1f ns allowed",
                     bits, finished - sampled, limit));
    else if (status[10] || status[8])
      fail($sformatf("line cut by CONTROL %04h: STATUS %04h shows work in flight 200 cycles after the line", bits, status));
    else
      $display("line cut by CONTROL %04h: the reply to a read of STATUS ended %0.1f ns after its edge", bits, finished - sampled);
  endtask

  // pixels during a transmitter reset inside a line
  // Every pixel from the write on must be counted in DROPPED_PIXELS, the one right behind the write aside.
  task automatic reset_dropped_pixels_phase(input logic [15:0] bits, input int cut);
    real sampled;
    real finished;
    int  dropped;
    int  sent;
    bench_phase = 1'b1;
    send_packet({4'd1, 4'd0, 8'h10, 16'h0001});
    send_packet({4'd1, 4'd0, 8'h02, 16'hFFFF});
    send_packet({4'd1, 4'd0, 8'h05, 16'h0000});
    repeat (LINE_GAP + 8) @(posedge pix_clk);
    for (int line = 0; line < 3; line++) begin
      send_line(1'b1, line == 2 ? cut : -1, {4'd1, 4'd0, 8'h01, bits});
      repeat (line == 2 ? 39 : 19) @(posedge pix_clk);
    end
    phase_read(8'h05, 4'd4, 3000.0, dropped, sampled, finished);
    bench_phase = 1'b0;
    sent = LINE_PIXELS - cut;
    if (dropped < 0)
      fail($sformatf("DROPPED_PIXELS after CONTROL %04h in a line: no reply", bits));
    else if (dropped != sent && dropped != sent - 1)
      fail($sformatf("DROPPED_PIXELS after CONTROL %04h before pixel %0d of a line: %0d, %0d pixels followed the write",
                     bits, cut, dropped, sent));
    else
      $display("DROPPED_PIXELS after CONTROL %04h before pixel %0d of a line: %0d of %0d", bits, cut, dropped, sent);
  endtask

  // receiver reset after a fifo overflow
  // A burst overflows the fifo, fifo_overflow is cleared, and a receiver reset with no beat during or after
  // it must leave the flag at 0.
  task automatic overflow_reset_phase(input int count);
    real sampled;
    real finished;
    real written;
    int  status [3];
    bench_phase = 1'b1;
    send_packet({4'd1, 4'd0, 8'h02, 16'hFFFF});
    repeat (20) @(posedge pix_clk);
    packet_burst(count, 4.0);
    repeat (40) @(posedge pix_clk);
    phase_read(8'h02, 4'd5, 3000.0, status[0], sampled, finished);
    send_packet({4'd1, 4'd0, 8'h02, 16'h0090});
    phase_read(8'h02, 4'd6, 3000.0, status[1], sampled, finished);
    repeat (10) @(posedge pix_clk);
    send_control(16'h0020, written);
    repeat (40) @(posedge pix_clk);
    phase_read(8'h02, 4'd7, 3000.0, status[2], sampled, finished);
    bench_phase = 1'b0;
    if (status[0] < 0 || status[1] < 0 || status[2] < 0)
      fail($sformatf("overflow by %0d words: no reply to a read of STATUS", count));
    else if (!status[0][7] || status[1][7])
      fail($sformatf("overflow by %0d words: STATUS %04h after the burst and %04h after the clear", count, status[0], status[1]));
    else if (status[2][7])
      fail($sformatf("overflow by %0d words: STATUS %04h after a receiver reset, fifo_overflow set again", count, status[2]));
  endtask

  // extent of a soft reset at the pins
  // Times count from the pix_clk edge that samples the CONTROL write, with T the pix_clk period and Tc the
  // core clock period. A beat is served in the core cycle that starts T + 2 Tc to T + 3 Tc after its edge.
  // The pipeline and transmitter resets refuse what is served in their 16 core cycles: beats sampled up to
  // 16 Tc after the write, and none from 17 Tc on. The receiver reset holds the pix_clk side until its
  // synchroniser releases, so beats sampled up to 3 T + 19 Tc are ignored and those sampled later than
  // 3 T + 20 Tc are received. A packet word sampled less than 2 Tc after the write may leave the fifo in the
  // write's own core cycle and is then still served, where a pixel is not.
  task automatic reset_extent(input logic [15:0] bits, input bit packet,
                              output real first_refused, output real last_refused, output real first_taken);
    first_refused = 0.0;
    last_refused = -1.0;
    first_taken = 0.0;
    if (bits[6] || (bits[4] && !packet)) begin
      last_refused = 16.0 * core_period;
      first_taken = 17.0 * core_period;
    end
    if (bits[5]) begin
      if (packet && !bits[6])
        first_refused = 2.0 * core_period;
      last_refused = 3.0 * pix_period + 19.0 * core_period;
      first_taken = 3.0 * pix_period + 20.0 * core_period + 0.01;
    end
  endtask

  // the core cycle in which a beat sampled at the given pix_clk edge is served, counted from the last core edge:
  // the one that starts T + 2 Tc to T + 3 Tc after the edge
  function automatic int served_cycle(input real edge_at);
    return int'($ceil((edge_at + pix_period + 2.0 * core_period - core_rise) / core_period - 0.0001));
  endfunction

  // waits for a pix_clk edge after which the next edge lies in the given part of the core clock period
  task automatic pix_edge_at_phase(input int part, input int parts);
    real phase;
    for (int edges = 0; edges < 64; edges++) begin
      @(posedge pix_clk);
      phase = $realtime + pix_period - core_rise;
      phase = phase - core_period * $floor(phase / core_period);
      if (phase >= part * core_period / parts && phase < (part + 1) * core_period / parts)
        break;
    end
  endtask

  // single pixel against a soft reset
  // After a line gap the CONTROL write is sampled in a chosen part of the core clock period and one pixel
  // follows it at a chosen beat. STATUS.aligned and DROPPED_PIXELS then tell whether the pixel was taken as
  // pixel 0 of a line, discarded and counted, or ignored. A pipeline reset clears the line it may have begun.
  localparam int RESET_PHASES = 8;

  task automatic reset_pixel_trial(input logic [15:0] bits, input int offset, input int part,
                                   input real first_refused, input real last_refused, input real first_taken);
    real written;
    real sampled;
    real finished;
    real after;
    int  status;
    int  dropped;
    bit  taken;
    string refused;
    string accepted;
    refused = bits[5] ? "ignored" : "discarded and counted";
    accepted = bits[5] ? "received and counted" : "taken";
    send_packet({4'd1, 4'd0, 8'h05, 16'h0000});
    repeat (LINE_GAP + 2) @(posedge pix_clk);
    pix_edge_at_phase(part, RESET_PHASES);
    send_control(bits, written);
    if (offset > 1) begin
      repeat (offset - 1) @(posedge pix_clk);
      #(drive_delay);
    end
    pix_valid = 1'b1;
    pix_packet = 1'b0;
    pix_data = 32'h4080_4080;
    @(posedge pix_clk);
    after = $realtime - written;
    #(drive_delay);
    pix_valid = 1'b0;
    repeat (40) @(posedge pix_clk);
    phase_read(8'h02, 4'd8, 3000.0, status, sampled, finished);
    phase_read(8'h05, 4'd9, 3000.0, dropped, sampled, finished);
    send_packet({4'd1, 4'd0, 8'h01, 16'h0010});
    if (status < 0 || dropped < 0) begin
      fail($sformatf("pixel after CONTROL %04h: no reply to the reads of STATUS and DROPPED_PIXELS", bits));
      return;
    end
    taken = status[9];

    // the receiver reset ignores the pixel; once it ends, the pixel side has seen no gap, so it is counted
    if (after >= first_refused - 0.001 && after <= last_refused + 0.001 && (taken || dropped != (bits[5] ? 0 : 1)))
      fail($sformatf("pixel sampled %0.1f ns after CONTROL %04h: STATUS %04h and DROPPED_PIXELS %0d, %s up to %0.1f ns",
                     after, bits, status, dropped, refused, last_refused));
    if (after >= first_taken - 0.001 && (taken == bits[5] || dropped != (bits[5] ? 1 : 0)))
      fail($sformatf("pixel sampled %0.1f ns after CONTROL %04h: STATUS %04h and DROPPED_PIXELS %0d, %s from %0.1f ns",
                     after, bits, status, dropped, accepted, first_taken));
  endtask

  task automatic soft_reset_pixel_phase(input logic [15:0] bits);
    real first_refused;
    real last_refused;
    real first_taken;
    int  last_offset;
    reset_extent(bits, 1'b0, first_refused, last_refused, first_taken);
    last_offset = int'($ceil(first_taken / pix_period));
    bench_phase = 1'b1;
    bench_replies.delete();
    for (int offset = 1; offset <= last_offset; offset++)
      reset_pixel_trial(bits, offset, offset % RESET_PHASES, first_refused, last_refused, first_taken);
    for (int offset = 1; offset <= last_offset; offset++)
      if (offset * pix_period > last_refused - pix_period)
        for (int part = 0; part < RESET_PHASES; part++)
          reset_pixel_trial(bits, offset, part, first_refused, last_refused, first_taken);
    bench_phase = 1'b0;
    if (bits[5])
      $display("pixel after CONTROL %04h: ignored up to %0.1f ns after the write, received from %0.1f ns", bits, last_refused, first_taken);
    else
      $display("pixel after CONTROL %04h: discarded and counted up to %0.1f ns after the write, taken from %0.1f ns", bits,
               last_refused, first_taken);
  endtask

  // packet words with a bad op code at another pixel clock
  task automatic packet_burst(input int count, input real period);
    real saved_period;
    saved_period = pix_period;
    pix_period = period;
    for (int beat = 0; beat < count; beat++) begin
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
  endtask

  // watchdog
  initial begin
    real limit;
    wait (stim_count != 0);
    limit = 20000.0 + (stim_count + 1000) * pix_period + 400000.0;
    limit += long_frame_time();
    limit += directed_phase_time();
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
      soft_reset_phase(16'h0020);
      soft_reset_phase(16'h0040);
      soft_reset_phase(16'h0010);
      soft_reset_phase(16'h0070);
      soft_reset_pixel_phase(16'h0010);
      soft_reset_pixel_phase(16'h0020);
      soft_reset_pixel_phase(16'h0040);
      reset_dropped_pixels_phase(16'h0040, 245);
      reset_dropped_pixels_phase(16'h0050, 350);
      cut_line_read_phase(16'h0020);
      cut_line_read_phase(16'h0040);
      test_mode_phase();
    end
    if (test_name == "stress") begin
      pipeline_reset_phase(100, 0, 60);
      pipeline_reset_phase(0, 5, 60);
      fifo_overflow_phase();
      for (int count = 40; count <= 61; count++)
        overflow_reset_phase(count);
    end
    if (test_name == "mbist") begin
      mbist_timing_phase(16'h0004, 0);
      mbist_timing_phase(16'h0077, 16);
    end
    // in the frames run rather than in mbist, which the timed memory test runs at the gate level
    if (test_name == "frames") begin
      mbist_frame_end_phase(16'h0006);
      mbist_frame_end_phase(16'h0046);
      mbist_frame_end_phase(16'h0026);
      mbist_frame_end_phase(16'h0066);
      mbist_frame_end_phase(16'h0007);
    end
    if (test_name == "slow") begin
      soft_reset_phase(16'h0020);
      soft_reset_phase(16'h0040);
      soft_reset_pixel_phase(16'h0020);
    end
    if (test_name == "gating")
      gating_phases();
    if (test_name == "long_frame")
      long_frame_phase();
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
