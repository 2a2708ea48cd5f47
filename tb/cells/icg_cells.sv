// Behavioural models of the LVT clock-gate cells, for the project's own simulations.

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) begin
      open_enable = ENA || SE;
    end
  end

  assign GCLK = CLK && open_enable;

endmodule

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) begin
      open_enable = ENA || SE;
    end
  end

  assign GCLK = CLK && open_enable;

endmodule

module ICGx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) begin
      open_enable = ENA || SE;
    end
  end

  assign GCLK = CLK && open_enable;

endmodule

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) begin
      open_enable = ENA || SE;
    end
  end

  assign GCLK = CLK && open_enable;

endmodule

module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) begin
      open_enable = ENA || SE;
    end
  end

  assign GCLK = CLK && open_enable;

endmodule

module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) begin
      open_enable = ENA || SE;
    end
  end

  assign GCLK = CLK && open_enable;

endmodule
