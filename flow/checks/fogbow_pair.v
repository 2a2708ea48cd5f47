// Two receive channels, as the chip places the block.
module fogbow_pair (
  input          clk,
  input          hclk,
  input          rst_n,
  input          hresetn,
  input          scan_en,
  input  [1023:0] smp,
  input  [3:0]   smp_valid,
  output [1151:0] tap_data,
  output [1:0]   tap_load,
  input  [1:0]   hsel,
  input  [15:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  input          hready,
  input  [31:0]  hwdata,
  output [1:0]   hreadyout,
  output [1:0]   hresp,
  output [63:0]  hrdata,
  output [1:0]   irq,
  input  [31:0]  scan_in,
  output [31:0]  scan_out
);

  fogbow_iqc u_channel0 (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .smp_xi(smp[127:0]), .smp_xq(smp[255:128]), .smp_yi(smp[383:256]), .smp_yq(smp[511:384]),
    .smp_valid(smp_valid[0]), .smp_sof(smp_valid[1]),
    .tap_data(tap_data[575:0]), .tap_load(tap_load[0]),
    .hsel(hsel[0]), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hready(hready),
    .hwdata(hwdata), .hreadyout(hreadyout[0]), .hresp(hresp[0]), .hrdata(hrdata[31:0]), .irq(irq[0]),
    .scan_en(scan_en), .scan_in(scan_in[15:0]), .scan_out(scan_out[15:0])
  );

  fogbow_iqc u_channel1 (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .smp_xi(smp[639:512]), .smp_xq(smp[767:640]), .smp_yi(smp[895:768]), .smp_yq(smp[1023:896]),
    .smp_valid(smp_valid[2]), .smp_sof(smp_valid[3]),
    .tap_data(tap_data[1151:576]), .tap_load(tap_load[1]),
    .hsel(hsel[1]), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hready(hready),
    .hwdata(hwdata), .hreadyout(hreadyout[1]), .hresp(hresp[1]), .hrdata(hrdata[63:32]), .irq(irq[1]),
    .scan_en(scan_en), .scan_in(scan_in[31:16]), .scan_out(scan_out[31:16])
  );

endmodule
