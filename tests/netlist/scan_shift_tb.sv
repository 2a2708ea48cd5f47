// Shifts a pseudo-random pattern through every scan chain of a netlist, then captures twice.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic [127:0] smp_xi = '0;
  logic [127:0] smp_xq = '0;
  logic [127:0] smp_yi = '0;
  logic [127:0] smp_yq = '0;
  logic         smp_valid = 1'b0;
  logic         smp_sof = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic         hready = 1'b1;
  logic [31:0]  hwdata = '0;
  logic         scan_en;
  logic [15:0]  scan_in = '0;
  wire  [575:0] tap_data;
  wire          tap_load;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  wire  [15:0]  scan_out;

  fogbow_iqc dut (.*);

  // SHIFT CLOCKS
  // Both clocks at 10 ns and in phase, with rst_n and hresetn held inactive.
  // They start one test period after scan_en is set.
  localparam real TEST_PERIOD = 10.0;

  initial begin
    scan_en = 1'b1;
    #(TEST_PERIOD);
    forever begin
      #(TEST_PERIOD / 2);
      clk = !clk;
      hclk = !hclk;
    end
  end

  // SCAN ENABLE WINDOW
  // The flow times scan_en only with a multicycle of 10 functional clk periods,
  // launched 200 ps after a clk edge, and signoff holds it constant in both
  // modes. So scan_en must be stable from 9.8 ns before every rising edge of
  // either clock up to and including the edge.
  localparam real FUNC_PERIOD = 1.0;
  localparam int  SCAN_EN_CYCLES = 10;
  localparam real SCAN_EN_INPUT_DELAY = 0.2 * FUNC_PERIOD;
  localparam real SCAN_EN_WINDOW = SCAN_EN_CYCLES * FUNC_PERIOD - SCAN_EN_INPUT_DELAY;
  localparam int  REPORTED_VIOLATIONS = 8;

  realtime scan_en_changed = -1.0e9;
  realtime last_edge = -1.0e9;
  int      scan_en_changes = 0;
  int      edges_checked = 0;
  int      violations = 0;

  always @(scan_en) begin
    scan_en_changed = $realtime;
    scan_en_changes++;
    if ($realtime == last_edge) begin
      violations++;
      if (violations <= REPORTED_VIOLATIONS) begin
        $display("SCAN_EN violation: changed at %0.3f ns, on a clock edge", $realtime);
      end
    end
  end

  // clk and hclk rise together, and each edge is judged once. Times are
  // compared in whole picoseconds, since 9.8 ns has no exact real.
  always @(posedge clk or posedge hclk) begin
    if ($realtime != last_edge) begin
      last_edge = $realtime;
      edges_checked++;
      if (longint'(1000.0 * ($realtime - scan_en_changed)) < longint'(1000.0 * SCAN_EN_WINDOW)) begin
        violations++;
        if (violations <= REPORTED_VIOLATIONS) begin
          $display("SCAN_EN violation: edge at %0.3f ns comes %0.3f ns after a change, %0.3f ns needed", $realtime,
                   $realtime - scan_en_changed, SCAN_EN_WINDOW);
        end
      end
    end
  end

  // CAPTURE
  // scan_en falls shortly after a shift edge, the capture edges follow at the
  // test period, and scan_en rises shortly after the last of them.
  real scan_en_delay;

  task automatic capture(int edges);
    @(posedge clk);
    #(scan_en_delay) scan_en = 1'b0;
    repeat (edges) @(posedge clk);
    #(scan_en_delay) scan_en = 1'b1;
  endtask

  // PATTERN
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0]       state [CHAINS];
  int                cycles;
  int                delay_ps;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 2 || cycles > MAX_CYCLES) begin
      $fatal(1, "give +cycles=N, from 2 to %0d", MAX_CYCLES);
    end
    if ($value$plusargs("scan_en_delay_ps=%d", delay_ps)) begin
      scan_en_delay = delay_ps / 1000.0;
    end else begin
      scan_en_delay = 0.1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    $display("SCAN shift %0d cycles", cycles);

    // Inputs change and outputs are sampled at the falling edge, after the
    // rising edge has settled.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[cycle][chain] = state[chain][7];
      end
      scan_in = sent[cycle];
    end

    // CHAINS
    // The first known output gives the length, since every flip-flop starts
    // unknown. Each later output must equal the bit sent that many cycles
    // earlier, inverted or not throughout.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverts;
      int compared;
      int mismatches;
      logic value;              // $isunknown of an array bit is always 1 in Icarus 13

      length = -1;
      for (int cycle = 0; cycle < cycles && length < 0; cycle++) begin
        value = seen[cycle][chain];
        if (value === 1'b0 || value === 1'b1) begin
          length = cycle;
        end
      end
      inverts = 0;
      compared = 0;
      mismatches = 0;
      if (length > 0) begin
        inverts = seen[length][chain] != sent[0][chain];
        for (int cycle = length; cycle < cycles; cycle++) begin
          compared++;
          if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ 1'(inverts))) begin
            mismatches++;
          end
        end
      end
      $display("CHAIN %0d length %0d inverts %0d compared %0d mismatches %0d", chain, length, inverts, compared,
               mismatches);
    end

    // Two captures, of one and two edges, each followed by shift edges.
    capture(1);
    repeat (3) @(posedge clk);
    capture(2);
    repeat (3) @(posedge clk);
    $display("SCAN_EN window %0.3f ns changes %0d edges %0d violations %0d", SCAN_EN_WINDOW, scan_en_changes,
             edges_checked, violations);
    $display("SCAN done");
    $finish;
  end

endmodule
