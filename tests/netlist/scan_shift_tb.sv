// Shifts a pseudo-random pattern through every scan chain of a netlist.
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
  logic         scan_en = 1'b1;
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
  always #5 begin
    clk = !clk;
    hclk = !hclk;
  end

  // PATTERN
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0]       state [CHAINS];
  int                cycles;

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
    $display("SCAN done");
    $finish;
  end

endmodule
