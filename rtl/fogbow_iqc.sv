// Receive IQ-imbalance and skew calibration engine of one channel.
module fogbow_iqc
  import fogbow_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic [127:0] smp_xi,
  input  logic [127:0] smp_xq,
  input  logic [127:0] smp_yi,
  input  logic [127:0] smp_yq,
  input  logic         smp_valid,
  input  logic         smp_sof,

  output logic [575:0] tap_data,
  output logic         tap_load,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst_sync_n;
  logic reset;

  fogbow_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  // REQUEST AND REPLY BETWEEN THE CLOCKS
  logic        req;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        clk_reset;
  logic        irq_source;

  fogbow_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_error  (ack_error),
    .ack_rdata  (ack_rdata),
    .clk_reset  (clk_reset),
    .irq_source (irq_source)
  );

  // CONTROL
  logic                        enable;
  logic                        bank_restart;
  logic [7:0]                  burst_count;
  logic [15:0]                 diag_load;
  logic                        capture_busy;
  logic                        correlate_busy;
  logic                        accumulate_busy;
  logic                        solve_busy;
  logic                        active_bank;
  logic [7:0]                  window_count;
  logic [4:0]                  solve_exponent;
  logic [3:0]                  fail_column;
  logic                        ev_window_done;
  logic                        ev_saturated;
  logic                        ev_solve_fail;
  logic                        ev_short_frame;
  logic                        ev_dropped_frame;
  logic [13:0]                 host_addr;
  logic                        host_write;
  logic [31:0]                 host_wdata;
  logic                        host_req_capture;
  logic                        host_req_preamble;
  logic                        host_req_bank;
  logic                        host_done_capture;
  logic                        host_done_preamble;
  logic                        host_done_bank;
  logic [31:0]                 host_rdata_capture;
  logic [31:0]                 host_rdata_preamble;
  logic [31:0]                 host_rdata_bank;
  logic [5:0]                  tap_read_index;
  logic [TAP_BITS-1:0]         tap_read_value;

  fogbow_regs u_regs (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (scan_en),
    .reset               (reset),
    .req                 (req),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .ack_error           (ack_error),
    .ack_rdata           (ack_rdata),
    .clk_reset           (clk_reset),
    .irq_source          (irq_source),
    .enable              (enable),
    .bank_restart        (bank_restart),
    .burst_count         (burst_count),
    .diag_load           (diag_load),
    .capture_busy        (capture_busy),
    .correlate_busy      (correlate_busy),
    .accumulate_busy     (accumulate_busy),
    .solve_busy          (solve_busy),
    .active_bank         (active_bank),
    .window_count        (window_count),
    .solve_exponent      (solve_exponent),
    .fail_column         (fail_column),
    .ev_window_done      (ev_window_done),
    .ev_saturated        (ev_saturated),
    .ev_solve_done       (tap_load),
    .ev_solve_fail       (ev_solve_fail),
    .ev_short_frame      (ev_short_frame),
    .ev_dropped_frame    (ev_dropped_frame),
    .host_addr           (host_addr),
    .host_write          (host_write),
    .host_wdata          (host_wdata),
    .host_req_capture    (host_req_capture),
    .host_req_preamble   (host_req_preamble),
    .host_req_bank       (host_req_bank),
    .host_done_capture   (host_done_capture),
    .host_done_preamble  (host_done_preamble),
    .host_done_bank      (host_done_bank),
    .host_rdata_capture  (host_rdata_capture),
    .host_rdata_preamble (host_rdata_preamble),
    .host_rdata_bank     (host_rdata_bank),
    .tap_read_index      (tap_read_index),
    .tap_read_value      (tap_read_value)
  );

  // CAPTURE
  logic         window_ready;
  logic         sweep_read;
  logic [7:0]   sweep_addr;
  logic [127:0] capture_rdata_xi;
  logic [127:0] capture_rdata_xq;
  logic [127:0] capture_rdata_yi;
  logic [127:0] capture_rdata_yq;

  fogbow_capture u_capture (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .smp_xi           (smp_xi),
    .smp_xq           (smp_xq),
    .smp_yi           (smp_yi),
    .smp_yq           (smp_yq),
    .smp_valid        (smp_valid),
    .smp_sof          (smp_sof),
    .enable           (enable),
    .correlate_busy   (correlate_busy),
    .capture_busy     (capture_busy),
    .window_ready     (window_ready),
    .ev_short_frame   (ev_short_frame),
    .ev_dropped_frame (ev_dropped_frame),
    .sweep_read       (sweep_read),
    .sweep_addr       (sweep_addr),
    .rdata_xi         (capture_rdata_xi),
    .rdata_xq         (capture_rdata_xq),
    .rdata_yi         (capture_rdata_yi),
    .rdata_yq         (capture_rdata_yq),
    .host_req         (host_req_capture),
    .host_addr        (host_addr[11:0]),
    .host_done        (host_done_capture),
    .host_rdata       (host_rdata_capture)
  );

  // CORRELATOR
  logic                         result_valid;
  logic                         result_last;
  logic [6:0]                   result_base;
  logic [4:0]                   result_count;
  logic [LANES*LANE_SUM_BITS-1:0] result_sums;

  fogbow_correlator u_correlator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .window_ready   (window_ready),
    .correlate_busy (correlate_busy),
    .sweep_read     (sweep_read),
    .sweep_addr     (sweep_addr),
    .rdata_xi       (capture_rdata_xi),
    .rdata_xq       (capture_rdata_xq),
    .rdata_yi       (capture_rdata_yi),
    .rdata_yq       (capture_rdata_yq),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_base    (result_base),
    .result_count   (result_count),
    .result_sums    (result_sums),
    .host_req       (host_req_preamble),
    .host_write     (host_write),
    .host_addr      (host_addr[8:0]),
    .host_wdata     (host_wdata),
    .host_done      (host_done_preamble),
    .host_rdata     (host_rdata_preamble)
  );

  // ACCUMULATOR
  logic        solve_start;
  logic [15:0] solve_diag_load;
  logic        solver_read;
  logic [6:0]  solver_addr;
  logic [63:0] solver_rdata;

  fogbow_accumulator u_accumulator (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_base     (result_base),
    .result_count    (result_count),
    .result_sums     (result_sums),
    .burst_count     (burst_count),
    .diag_load       (diag_load),
    .bank_restart    (bank_restart),
    .accumulate_busy (accumulate_busy),
    .active_bank     (active_bank),
    .window_count    (window_count),
    .ev_window_done  (ev_window_done),
    .ev_saturated    (ev_saturated),
    .solve_busy      (solve_busy),
    .solve_start     (solve_start),
    .solve_diag_load (solve_diag_load),
    .solver_read     (solver_read),
    .solver_addr     (solver_addr),
    .solver_rdata    (solver_rdata),
    .host_req        (host_req_bank),
    .host_addr       (host_addr[8:0]),
    .host_done       (host_done_bank),
    .host_rdata      (host_rdata_bank)
  );

  // SOLVER
  logic                   tap_write;
  logic [5:0]             tap_write_index;
  logic [SOLVER_BITS-1:0] tap_write_value;
  logic                   tap_commit;

  fogbow_solver u_solver (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .solve_start     (solve_start),
    .solve_diag_load (solve_diag_load),
    .solver_read     (solver_read),
    .solver_addr     (solver_addr),
    .solver_rdata    (solver_rdata),
    .solve_busy      (solve_busy),
    .ev_solve_fail   (ev_solve_fail),
    .solve_exponent  (solve_exponent),
    .fail_column     (fail_column),
    .tap_write       (tap_write),
    .tap_write_index (tap_write_index),
    .tap_write_value (tap_write_value),
    .tap_commit      (tap_commit)
  );

  // TAP OUTPUT
  fogbow_tap_output u_tap_output (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .tap_write       (tap_write),
    .tap_write_index (tap_write_index),
    .tap_write_value (tap_write_value),
    .tap_commit      (tap_commit),
    .tap_read_index  (tap_read_index),
    .tap_read_value  (tap_read_value),
    .tap_data        (tap_data),
    .tap_load        (tap_load)
  );

  // SCAN
  // The flow stitches the chains after placement and drives these outputs.
  assign scan_out = '0;

  // ASSERTIONS
  // Fogbow-IQC plan, Sweep schedule
  a_preamble_enable: assert property (@(posedge clk) disable iff (reset || !rst_n)
    u_correlator.u_preamble.u_macro.ce_in |-> sweep_read || host_req_preamble)
    else $error("preamble memory enabled without a sweep or a host access");

  // Fogbow-IQC plan, Accumulator banks
  a_bank_0_write_words: assert property (@(posedge clk) disable iff (reset || !rst_n)
    u_accumulator.gen_bank[0].u_sram.u_macro.wen_in |-> u_accumulator.gen_bank[0].u_sram.u_macro.waddr_in <= 7'd62)
    else $error("bank 0 write outside words 0 to 62");

  a_bank_1_write_words: assert property (@(posedge clk) disable iff (reset || !rst_n)
    u_accumulator.gen_bank[1].u_sram.u_macro.wen_in |-> u_accumulator.gen_bank[1].u_sram.u_macro.waddr_in <= 7'd62)
    else $error("bank 1 write outside words 0 to 62");

  // Fogbow-IQC interface, Tap bus
  a_taps_change_in_solve: assert property (@(posedge clk) disable iff (reset || !rst_n)
    !$stable(tap_data) |-> $past(reset) || $past(solve_busy))
    else $error("tap_data changed outside a solve");

  // Fogbow-IQC plan, Clocks, resets and modes
  for (genvar t = 0; t < TAP_COUNT; t++) begin : gen_tap_check
    a_tap_gate_in_reset: assert property (@(posedge clk)
      reset |-> u_tap_output.gen_tap[t].u_gate.enable)
      else $error("tap clock gate closed in reset");
  end

  a_reset_entry_not_early: assert property (@(posedge clk)
    $past(rst_n, 2) && !$past(rst_n) && $past(!reset) |-> !reset)
    else $error("clk logic in reset before the second edge after rst_n fell");

  a_reset_release: assert property (@(posedge clk)
    $past(rst_n, 5) && !$past(rst_n, 6) && rst_n |-> !reset)
    else $error("clk domain still in reset 5 cycles after rst_n rose");

  a_reset_release_not_early: assert property (@(posedge clk)
    $past(rst_n, 3) && !$past(rst_n, 4) |-> reset)
    else $error("clk domain left reset before 4 cycles after rst_n rose");

endmodule
