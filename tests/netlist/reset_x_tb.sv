// Applies both resets at their minimum lengths to a netlist whose flip-flops start unknown.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RST_CYCLES = 8;             // rising clk edges with rst_n low
  localparam int HRESET_CYCLES = 4;          // rising hclk edges with hresetn low
  localparam int WATCH_CYCLES = 64;          // clk cycles watched after the release

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [575:0] tap_data;
  wire          tap_load;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  wire  [15:0]  scan_out;

  fogbow_iqc dut (.*);

  // CLOCKS
  // hclk is clk divided by two, rising with clk.
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      hclk = !hclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // OUTPUTS
  localparam int OUTPUTS = 6;

  function automatic string name_of(int index);
    case (index)
      0: return "hreadyout";
      1: return "hresp";
      2: return "irq";
      3: return "tap_load";
      4: return "tap_data";
      default: return "hrdata";
    endcase
  endfunction

  function automatic logic unknown(int index);
    case (index)
      0: return $isunknown(hreadyout);
      1: return $isunknown(hresp);
      2: return $isunknown(irq);
      3: return $isunknown(tap_load);
      4: return $isunknown(tap_data);
      default: return $isunknown(hrdata);
    endcase
  endfunction

  // RESETS AND WATCH
  // Both resets are low from the start, and each rises at the falling clk edge
  // after its last counted rising edge. Outputs are sampled at falling edges.
  int known_from [OUTPUTS];
  int errors;
  int hclk_edges;

  always @(posedge hclk) begin
    hclk_edges++;
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      known_from[index] = -1;
    end
    for (int cycle = 1; cycle <= RST_CYCLES + WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RST_CYCLES) begin
        if (hclk_edges != HRESET_CYCLES) begin
          $fatal(1, "hresetn saw %0d rising hclk edges, not %0d", hclk_edges, HRESET_CYCLES);
        end
        rst_n = 1'b1;
        hresetn = 1'b1;
      end
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          known_from[index] = -1;
          if (cycle >= RST_CYCLES) begin
            errors++;
            if (errors <= 20) begin
              $display("RESET unknown %s at cycle %0d", name_of(index), cycle);
            end
          end
        end else if (known_from[index] < 0) begin
          known_from[index] = cycle;
        end
      end
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET output %s known from cycle %0d", name_of(index), known_from[index]);
    end
    $display("RESET released at cycle %0d, watched %0d cycles, %0d unknown samples", RST_CYCLES, WATCH_CYCLES, errors);
    $finish;
  end

endmodule
