`timescale 1ns/1ps

module psi_tb_sram #(
  parameter int  WIDTH        = 64,
  parameter real CLOCK_PERIOD = 8.695
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [8:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [8:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  localparam int COUPLING_BIT = 12;

  logic [WIDTH-1:0] memory [0:511];
  real              clock_period = CLOCK_PERIOD;
  real              change_time = -1.0e9;
  real              access_time = -1.0e9;
  logic             fault_on;
  int               fault_address;
  int               fault_second;
  int               fault_bit;
  int               fault_value;
  logic             coupling_on;
  int               coupling_address;

  // stuck-at cell
  // A run selects one cell by a part of the instance path (+sram_fault=u_pm1).
  // The cell keeps its value through every write, so the memory test must
  // find it while the functional path, which writes that bit as 0, does not.
  // A second word with the same stuck bit (+sram_fault_second) lies further up,
  // so the first failing read in time shows the order of the march elements.
  function automatic bit path_contains(input string path, input string part);
    if (part.len() == 0 || part.len() > path.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [WIDTH-1:0] stuck(input int address, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (fault_on && (address == fault_address || address == fault_second))
      result[fault_bit] = fault_value[0];
    return result;
  endfunction

  // coupled cells
  // With +sram_coupling=N, every macro without the stuck cell couples word N + 1 to word N.
  // A write that leaves a 0 in bit 12 of word N + 1 clears that bit of word N as well, which
  // only a read of what word N stores can find: March C- finds it in its fifth element.
  function automatic bit couples(input int address, input logic [WIDTH-1:0] word);
    return coupling_on && address == coupling_address + 1 && !word[COUPLING_BIT];
  endfunction

  // power-up content
  initial begin
    string part;
    fault_on = 1'b0;
    fault_address = 347;
    fault_second = -1;
    fault_bit = 30;
    fault_value = 0;
    if ($value$plusargs("sram_fault=%s", part))
      fault_on = path_contains($sformatf("%m"), {part, "."});
    void'($value$plusargs("sram_fault_address=%d", fault_address));
    void'($value$plusargs("sram_fault_second=%d", fault_second));
    coupling_on = $value$plusargs("sram_coupling=%d", coupling_address) && !fault_on;
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    void'($value$plusargs("sram_fault_value=%d", fault_value));
    if (fault_bit >= WIDTH)
      fault_on = 1'b0;
    if (fault_on)
      $display("sram model %m: cell %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
    if (fault_on && fault_second >= 0)
      $display("sram model %m: cell %0d bit %0d stuck at %0d", fault_second, fault_bit, fault_value);
    if (coupling_on)
      $display("sram model %m: a 0 written to bit %0d of word %0d clears it in word %0d", COUPLING_BIT,
               coupling_address + 1, coupling_address);
    for (int address = 0; address < 512; address++)
      for (int chunk = 0; chunk < WIDTH; chunk += 32)
        memory[address][chunk +: 32] = $urandom;
    for (int address = 0; address < 512; address++)
      memory[address] = stuck(address, memory[address]);
    A_DOUT = '0;
    void'($value$plusargs("period_ns=%f", clock_period));
  end

  // functional port
  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN) begin
      if (A_WEN)
        memory[A_ADDR] <= stuck(A_ADDR, (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM));
      if (A_WEN && couples(A_ADDR, (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM)))
        memory[coupling_address][COUPLING_BIT] <= 1'b0;
      if (A_REN && A_WEN)
        A_DOUT <= stuck(A_ADDR, (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM));
      else if (A_REN)
        A_DOUT <= memory[A_ADDR];
    end
  end

  // test port
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN && A_BIST_MEN) begin
      if (A_BIST_WEN)
        memory[A_BIST_ADDR] <= stuck(A_BIST_ADDR, (memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM));
      if (A_BIST_WEN && couples(A_BIST_ADDR, (memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM)))
        memory[coupling_address][COUPLING_BIT] <= 1'b0;
      if (A_BIST_REN && A_BIST_WEN)
        A_DOUT <= stuck(A_BIST_ADDR, (memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM));
      else if (A_BIST_REN)
        A_DOUT <= memory[A_BIST_ADDR];
    end
  end

  // port change rule
  // No access may fall on the clock edge before or after a change of
  // A_BIST_EN, judged in time as the macro sees it, so a change made while the
  // clock is gated off does not count against the next edge. The first
  // microsecond is left out because the chip may start from a random state
  // before its reset.
  // The period is the core clock's (+period_ns), since a clock gate stretches
  // the time between edges. A clocked change lands just after its own edge,
  // so the window reaches the edge one period after it but not the edge one
  // period before; 1 % covers rounding.
  function automatic bit access_now();
    return (A_MEN && (A_REN || A_WEN)) || (A_BIST_MEN && (A_BIST_REN || A_BIST_WEN));
  endfunction

  function automatic bit edge_after_change(input real changed);
    return $realtime - changed <= 1.01 * clock_period;
  endfunction

  function automatic bit change_after_edge(input real accessed);
    return $realtime - accessed < 0.99 * clock_period;
  endfunction

  // edge after a change
  always @(posedge A_CLK) begin
    if ($realtime > 1000.0 && access_now() && edge_after_change(change_time))
      $display("BENCH FAIL %0.1f ns: %m accessed on an edge next to a change of A_BIST_EN", $realtime);
    if (access_now())
      access_time = $realtime;
  end

  // change after an access edge
  always @(A_BIST_EN) begin
    if ($realtime > 1000.0 && change_after_edge(access_time))
      $display("BENCH FAIL %0.1f ns: %m accessed on an edge next to a change of A_BIST_EN", $realtime);
    change_time = $realtime;
  end

endmodule
