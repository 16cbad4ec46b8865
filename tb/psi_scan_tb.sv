`timescale 1ns/1ps

module psi_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 16384;
  localparam real PERIOD = 40.0;

  logic        core_clk;
  logic        pix_clk;
  logic [31:0] pix_data;
  logic        pix_valid;
  logic        pix_packet;
  logic        res_ready;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  wire         res_clk;
  wire  [7:0]  res_data;
  wire         res_valid;

  psi_core u_core (
    .core_clk   (core_clk),
    .pix_clk    (pix_clk),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_packet (pix_packet),
    .res_clk    (res_clk),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  int          length [CHAINS];
  int          inverted [CHAINS];
  int          errors [CHAINS];
  int          checked [CHAINS];
  logic [7:0]  pattern [MAX_BITS];
  int          longest;
  int          shortest;
  int          pattern_bits;
  int          total_errors;
  int          port_errors;
  logic [31:0] state;
  logic        expected;

  // chain lengths and inversions from the structural trace
  task automatic read_chains(input string path);
    int    file;
    int    index;
    int    count;
    int    invert;
    int    complete;
    string name;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the chain list %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "chain %d length %d inverted %d complete %d\n", index, count, invert, complete) != 4)
        $fatal(1, "chain list %s has no entry for chain %0d", path, chain);
      if (index != chain || count < 1 || !complete)
        $fatal(1, "chain list %s: chain %0d is not a complete chain", path, chain);
      length[chain] = count;
      inverted[chain] = invert;
      for (int member = 0; member < count; member++)
        void'($fscanf(file, "%s\n", name));
    end
    $fclose(file);
  endtask

  // xorshift, so every simulator gives the same pattern
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  initial begin
    string chain_path;
    int    extra_bits;
    int    edges;

    // shift mode, with rst_n held high so that no flip-flop is cleared while the chains shift
    core_clk = 1'b0;
    pix_clk = 1'b0;
    pix_data = '0;
    pix_valid = 1'b0;
    pix_packet = 1'b0;
    res_ready = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;

    if (!$value$plusargs("chains=%s", chain_path))
      $fatal(1, "no chain list given (+chains=FILE)");
    read_chains(chain_path);
    longest = 0;
    shortest = MAX_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
    end

    // the pattern is longer than the longest chain, and the chains are then flushed
    extra_bits = 256;
    void'($value$plusargs("extra_bits=%d", extra_bits));
    pattern_bits = longest + extra_bits;
    edges = pattern_bits + longest;
    if (edges > MAX_BITS)
      $fatal(1, "%0d shift cycles exceed the bench's %0d", edges, MAX_BITS);
    state = 32'h1d87_2b41;
    void'($value$plusargs("seed=%h", state));
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      state = next_state(state);
      pattern[bit_index] = state[7:0];
    end
    $display("shifting %0d bits through chains of %0d to %0d flip-flops", pattern_bits, shortest, longest);

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    port_errors = 0;

    // bit n enters at edge n + 1 and reaches res_data after edge n + length
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      pix_data[7:0] = pattern[edge_index - 1];
      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          expected = pattern[edge_index - length[chain]][chain] ^ inverted[chain][0];
          checked[chain]++;
          if (res_data[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5)
              $display("chain %0d: bit %0d came out as %b after edge %0d, expected %b",
                       chain, edge_index - length[chain], res_data[chain], edge_index, expected);
          end
        end
      end
      // in test mode res_valid is held low and res_clk follows core_clk
      if (edge_index >= longest && (res_valid !== 1'b0 || res_clk !== 1'b1)) begin
        port_errors++;
        if (port_errors <= 5)
          $display("res_valid %b res_clk %b after edge %0d", res_valid, res_clk, edge_index);
      end
      #(PERIOD / 4) core_clk = 1'b0;
    end

    total_errors = port_errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d checked %0d bits errors %0d", chain, length[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    $display("FIGURE scan_flush_errors %0d", total_errors);
    if (total_errors > 0)
      $fatal(1, "scan flush failed");
    $display("scan flush: pass");
    $finish;
  end

endmodule
