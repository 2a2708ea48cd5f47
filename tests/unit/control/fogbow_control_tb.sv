// Unit testbench of the AHB slave and the control registers with stub units.
`timescale 1ns / 1ps

module fogbow_control_tb;
  import fogbow_pkg::*;

  // CLOCKS
  // hclk is made with its own delays so that its rising edges fall in the same
  // time step as those of clk, as they do on the chip.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #0.5;
    forever begin
      hclk = !hclk;
      #1.0;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  logic        rst_sync_n;
  logic        reset;
  logic        req;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        clk_reset;
  logic        irq_source;

  logic        enable;
  logic        bank_restart;
  logic [7:0]  burst_count;
  logic [15:0] diag_load;
  logic        capture_busy = 1'b0;
  logic        correlate_busy = 1'b0;
  logic        accumulate_busy = 1'b0;
  logic        solve_busy = 1'b0;
  logic        active_bank = 1'b0;
  logic [7:0]  window_count = '0;
  logic [4:0]  solve_exponent = '0;
  logic [3:0]  fail_column = '0;
  logic        ev_window_done = 1'b0;
  logic        ev_solve_done = 1'b0;
  logic        ev_solve_fail = 1'b0;
  logic        ev_short_frame = 1'b0;
  logic        ev_dropped_frame = 1'b0;

  logic [13:0] host_addr;
  logic        host_write;
  logic [31:0] host_wdata;
  logic        host_req_capture;
  logic        host_req_preamble;
  logic        host_req_bank;
  logic        host_done_capture;
  logic        host_done_preamble;
  logic        host_done_bank;
  logic [31:0] host_rdata_capture;
  logic [31:0] host_rdata_preamble;
  logic [31:0] host_rdata_bank;
  logic [5:0]  tap_read_index;
  logic [TAP_BITS-1:0] tap_read_value;

  assign hready = hreadyout;

  fogbow_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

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
    .ev_solve_done       (ev_solve_done),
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

  // CHECK COUNTING
  int    check_failures = 0;
  int    case_failures = 0;
  int    cases_passed = 0;
  int    cases_failed = 0;
  string case_name = "start";

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      check_failures++;
      case_failures++;
      $display("FAIL [%s] %s at %0t ps", case_name, message, $time);
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_failures = 0;
  endtask

  task automatic end_case();
    if (case_failures == 0) begin
      cases_passed++;
      $display("pass %s", case_name);
    end else begin
      cases_failed++;
      $display("miss %s (%0d failed checks)", case_name, case_failures);
    end
  endtask

  // STUB HOST UNITS
  int          capture_latency = 2;
  int          preamble_latency = 3;
  int          bank_latency = 4;
  int          host_requests = 0;
  logic [63:0] preamble_memory [256];
  logic [31:0] preamble_holding;

  function automatic logic [31:0] capture_word(input logic [11:0] address);
    return {4'hC, address, 16'h5A00 ^ {4'd0, address}};
  endfunction

  function automatic logic [31:0] bank_word(input logic [8:0] address);
    return {7'h3B, address, 16'hB000 | {7'd0, address}};
  endfunction

  function automatic bit engine_idle();
    return !(capture_busy || correlate_busy || accumulate_busy || solve_busy || ev_solve_done);
  endfunction

  typedef struct {
    bit          pending;
    int          count;
    logic [13:0] address;
    logic        write;
    logic [31:0] wdata;
  } host_access_t;

  host_access_t capture_access;
  host_access_t preamble_access;
  host_access_t bank_access;

  always @(posedge clk) begin
    host_done_capture <= 1'b0;
    host_done_preamble <= 1'b0;
    host_done_bank <= 1'b0;

    if (reset) begin
      capture_access.pending <= 1'b0;
      preamble_access.pending <= 1'b0;
      bank_access.pending <= 1'b0;
      preamble_holding <= '0;
    end else begin
      // Requests
      if (host_req_capture || host_req_preamble || host_req_bank) begin
        host_requests <= host_requests + 1;
        check(!enable && engine_idle(), "host request while the window is not granted");
        check(!capture_access.pending && !preamble_access.pending && !bank_access.pending, "host request while one is pending");
        check(host_req_capture + host_req_preamble + host_req_bank == 1, "two host requests at once");
      end

      if (host_req_capture) begin
        check(!host_write, "write sent to the capture window");
        capture_access <= '{1'b1, capture_latency - 1, host_addr, host_write, host_wdata};
      end else if (capture_access.pending) begin
        check(host_addr == capture_access.address, "capture host_addr changed");
        if (capture_access.count == 1) begin
          capture_access.pending <= 1'b0;
          host_done_capture <= 1'b1;
          host_rdata_capture <= capture_word(capture_access.address[11:0]);
        end else begin
          capture_access.count <= capture_access.count - 1;
        end
      end

      if (host_req_preamble) begin
        preamble_access <= '{1'b1, preamble_latency - 1, host_addr, host_write, host_wdata};
      end else if (preamble_access.pending) begin
        check(host_addr == preamble_access.address && host_write == preamble_access.write && host_wdata == preamble_access.wdata, "preamble host port changed");
        if (preamble_access.count == 1) begin
          preamble_access.pending <= 1'b0;
          host_done_preamble <= 1'b1;
          if (preamble_access.write && !preamble_access.address[0]) begin
            preamble_holding <= preamble_access.wdata;
          end else if (preamble_access.write) begin
            preamble_memory[preamble_access.address[8:1]] <= {preamble_access.wdata, preamble_holding};
          end
          host_rdata_preamble <= preamble_access.address[0] ? preamble_memory[preamble_access.address[8:1]][63:32] : preamble_memory[preamble_access.address[8:1]][31:0];
        end else begin
          preamble_access.count <= preamble_access.count - 1;
        end
      end

      if (host_req_bank) begin
        check(!host_write, "write sent to the bank window");
        bank_access <= '{1'b1, bank_latency - 1, host_addr, host_write, host_wdata};
      end else if (bank_access.pending) begin
        check(host_addr == bank_access.address, "bank host_addr changed");
        if (bank_access.count == 1) begin
          bank_access.pending <= 1'b0;
          host_done_bank <= 1'b1;
          host_rdata_bank <= bank_word(bank_access.address[8:0]);
        end else begin
          bank_access.count <= bank_access.count - 1;
        end
      end
    end
  end

  // STUB TAP UNIT
  logic [TAP_BITS-1:0] taps [TAP_COUNT];

  assign tap_read_value = tap_read_index < TAP_COUNT ? taps[tap_read_index] : 12'hABC;

  // HANDSHAKE MONITORS
  logic req_seen = 1'b0;
  logic ack_seen = 1'b0;
  int   bank_restarts = 0;
  int   access_starts = 0;
  bit   req_fell = 1'b1;

  // Every access must follow a fall of req, so that one request acts once.
  always @(posedge clk) begin
    if (!req) begin
      req_fell = 1'b1;
    end else if (!reset && u_regs.access_state == u_regs.IDLE) begin
      check(req_fell, "a second access for one request");
      req_fell = 1'b0;
      access_starts++;
    end
  end

  always @(posedge clk) begin
    #0.1;
    if (req && !req_seen) begin
      check(!ack_seen, "req raised while ack was high");
    end
    if (clk_reset) begin
      check(!ack, "ack high while clk_reset is high");
    end
    if (bank_restart) begin
      bank_restarts++;
    end
    req_seen = req;
    ack_seen = ack;
  end

  // AHB MASTER
  localparam logic [15:0] ID             = 16'h0000;
  localparam logic [15:0] CTRL           = 16'h0004;
  localparam logic [15:0] STATUS         = 16'h0008;
  localparam logic [15:0] EVENTS         = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE     = 16'h0010;
  localparam logic [15:0] BURSTS         = 16'h0014;
  localparam logic [15:0] DIAG_LOAD      = 16'h0018;
  localparam logic [15:0] SHORT_FRAMES   = 16'h001C;
  localparam logic [15:0] DROPPED_FRAMES = 16'h0020;
  localparam logic [15:0] SOLVE_INFO     = 16'h0024;
  localparam logic [15:0] TAPS           = 16'h0100;
  localparam logic [15:0] PREAMBLE       = 16'h1000;
  localparam logic [15:0] BANK           = 16'h2000;
  localparam logic [15:0] CAPTURE        = 16'h4000;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          error_form;
    int          waits;
    bit          aborted;
    bit          reset_while_waiting;
  } result_t;

  // clk_reset changes only on rising clk edges, so its value at the falling
  // edge is the one that the next hclk edge samples.
  logic clk_reset_before_edge = 1'b0;

  always @(negedge clk) begin
    clk_reset_before_edge = clk_reset;
  end

  // Every master action starts 0.1 ns after an hclk edge.
  task automatic hclk_step();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [2:0] size, output result_t result);
    bit ready;
    bit error_first;

    result = '{default: 0};
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;

    // Address phase
    forever begin
      ready = hreadyout;
      hclk_step();
      if (!hresetn) begin
        bus_idle();
        result.aborted = 1;
        return;
      end
      if (ready) begin
        break;
      end
    end

    bus_idle();
    if (write) begin
      hwdata = data;
    end

    // Data phase
    error_first = 0;
    while (!hreadyout) begin
      result.waits++;
      error_first = hresp;
      hclk_step();
      if (!error_first && clk_reset_before_edge) begin
        result.reset_while_waiting = 1;
      end
      if (!hresetn) begin
        result.aborted = 1;
        return;
      end
      if (result.waits > 40) begin
        check(0, "transfer hangs");
        return;
      end
    end

    result.error = hresp;
    result.error_form = hresp ? error_first : 1;
    result.rdata = hrdata;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    result_t result;
    transfer(1, address, data, 3'd2, result);
    check(!result.aborted && !result.error, $sformatf("write 0x%04h got ERROR", address));
    hclk_step();
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    result_t result;
    transfer(0, address, '0, 3'd2, result);
    check(!result.aborted && !result.error, $sformatf("read 0x%04h got ERROR", address));
    check(result.rdata == expected, $sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", address, result.rdata, expected));
    hclk_step();
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input bit immediate = 0);
    result_t result;
    transfer(write, address, 32'hFFFF_FFFF, size, result);
    if (immediate) begin
      check(result.waits == 1, $sformatf("ERROR to 0x%04h not given in the first data cycle", address));
    end
    check(result.error, $sformatf("%s 0x%04h size %0d got OKAY", write ? "write" : "read", address, size));
    check(result.error_form, $sformatf("ERROR to 0x%04h is not in its two-cycle form", address));
    hclk_step();
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic pulse_event(ref logic event_line);
    @(posedge clk);
    #0.1;
    event_line = 1'b1;
    @(posedge clk);
    #0.1;
    event_line = 1'b0;
  endtask

  // RESETS
  // Minimum reset lengths
  localparam int RST_N_CYCLES = 8;
  localparam int HRESETN_CYCLES = 4;

  int clk_reset_rise_min = 1000;
  int clk_reset_rise_max = 0;
  int clk_reset_fall_min = 1000;
  int clk_reset_fall_max = 0;

  // Holds rst_n low from now, then measures how many clk edges clk_reset takes to follow.
  task automatic pulse_rst_n(input int low_cycles);
    int  edges;
    real fall_time;

    rst_n = 1'b0;
    fall_time = $realtime;
    edges = 0;
    while (!clk_reset) begin
      @(posedge clk);
      edges++;
      #0.01;
    end
    clk_reset_rise_min = edges < clk_reset_rise_min ? edges : clk_reset_rise_min;
    clk_reset_rise_max = edges > clk_reset_rise_max ? edges : clk_reset_rise_max;
    #(fall_time + low_cycles - $realtime);
    rst_n = 1'b1;
    edges = 0;
    while (clk_reset) begin
      @(posedge clk);
      edges++;
      #0.01;
    end
    clk_reset_fall_min = edges < clk_reset_fall_min ? edges : clk_reset_fall_min;
    clk_reset_fall_max = edges > clk_reset_fall_max ? edges : clk_reset_fall_max;
  endtask

  // Asserts hresetn now and releases it just after an hclk edge.
  task automatic pulse_hresetn(input int low_cycles);
    hresetn = 1'b0;
    repeat (low_cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  // TESTS
  result_t     result;
  result_t     other;
  int          waits_register_read;
  int          waits_register_write;
  int          waits_capture_read;
  int          waits_preamble_read;
  int          waits_preamble_write;
  int          waits_bank_read;
  int          hreset_assert_edges;
  int          irq_return_edges;
  int          first_ok_after_rst_n;
  int          restarts_before;
  logic [31:0] expected;
  bit          coincidence;

  initial begin
    for (int t = 0; t < TAP_COUNT; t++) begin
      taps[t] = 12'(t * 83 - 2000);
    end
    for (int w = 0; w < 256; w++) begin
      preamble_memory[w] = {32'hDEAD_0000 | w, 32'hBEEF_0000 | w};
    end

    // Power-up with both resets held
    repeat (20) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;

    begin_case("reset values");
    check(hreadyout && !hresp && !irq, "AHB outputs after reset");
    check(!enable && burst_count == 8'd1 && diag_load == 16'd0 && !bank_restart, "control outputs after reset");
    read_expect(ID, 32'h4642_4951);
    read_expect(CTRL, 32'd0);
    read_expect(STATUS, 32'h0000_0020);
    read_expect(EVENTS, 32'd0);
    read_expect(IRQ_ENABLE, 32'd0);
    read_expect(BURSTS, 32'd1);
    read_expect(DIAG_LOAD, 32'd0);
    read_expect(SHORT_FRAMES, 32'd0);
    read_expect(DROPPED_FRAMES, 32'd0);
    read_expect(SOLVE_INFO, 32'd0);
    end_case();

    begin_case("register access and latency");
    transfer(1, DIAG_LOAD, 32'hFFFF_1234, 3'd2, result);
    waits_register_write = result.waits;
    check(!result.error, "DIAG_LOAD write");
    hclk_step();
    transfer(0, DIAG_LOAD, '0, 3'd2, result);
    waits_register_read = result.waits;
    check(!result.error && result.rdata == 32'h0000_1234, "DIAG_LOAD read back");
    hclk_step();
    check(diag_load == 16'h1234, "diag_load output");
    write_word(BURSTS, 32'h0000_0A05);
    read_expect(BURSTS, 32'h0000_0005);
    check(burst_count == 8'h05, "burst_count output");
    write_word(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(IRQ_ENABLE, 32'h0000_001F);
    write_word(IRQ_ENABLE, 32'd0);
    write_word(16'h001A, 32'h0000_1234);
    read_expect(16'h001B, 32'h0000_1234);
    read_expect(16'h0028, 32'd0);
    read_expect(16'h00FC, 32'd0);
    read_expect(16'h01C0, 32'd0);
    read_expect(16'h0800, 32'd0);
    read_expect(16'h1800, 32'd0);
    read_expect(16'h2800, 32'd0);
    read_expect(16'h8000, 32'd0);
    read_expect(16'hFFFC, 32'd0);
    write_word(16'h0028, 32'h1234_5678);
    write_word(16'h8000, 32'h1234_5678);
    write_word(16'h01C0, 32'h1234_5678);
    solve_exponent = 5'b10011;
    fail_column = 4'd11;
    read_expect(SOLVE_INFO, 32'h0000_0B13);
    window_count = 8'd200;
    active_bank = 1'b1;
    read_expect(STATUS, 32'h0000_C830);
    correlate_busy = 1'b1;
    read_expect(STATUS, 32'h0000_C815);
    correlate_busy = 1'b0;
    capture_busy = 1'b1;
    solve_busy = 1'b1;
    read_expect(STATUS, 32'h0000_C81B);
    capture_busy = 1'b0;
    solve_busy = 1'b0;
    accumulate_busy = 1'b1;
    read_expect(STATUS, 32'h0000_C811);
    accumulate_busy = 1'b0;
    window_count = 8'd0;
    active_bank = 1'b0;
    for (int t = 0; t < TAP_COUNT; t += 7) begin
      read_expect(TAPS + 16'(4 * t), {{20{taps[t][11]}}, taps[t]});
    end
    read_expect(TAPS + 16'(4 * 47), {{20{taps[47][11]}}, taps[47]});

    // Back-to-back transfers with the next address phase in the last data cycle
    transfer(1, DIAG_LOAD, 32'h0000_00AA, 3'd2, result);
    transfer(0, DIAG_LOAD, '0, 3'd2, other);
    check(!result.error && !other.error && other.rdata == 32'h0000_00AA, "pipelined write and read");
    hclk_step();

    // IDLE and BUSY transfers
    hsel = 1'b1;
    htrans = 2'b01;
    haddr = ID;
    hclk_step();
    check(hreadyout && !hresp && !req, "BUSY transfer is a zero-wait OKAY");
    htrans = 2'b00;
    hclk_step();
    check(hreadyout && !hresp && !req, "IDLE transfer is a zero-wait OKAY");
    bus_idle();
    hclk_step();
    end_case();

    begin_case("ERROR responses");
    expect_error(0, ID, 3'd0, 1);
    expect_error(1, DIAG_LOAD, 3'd1, 1);
    expect_error(0, CTRL, 3'd3, 1);
    expect_error(1, ID, 3'd2);
    expect_error(1, STATUS, 3'd2);
    expect_error(1, SHORT_FRAMES, 3'd2);
    expect_error(1, DROPPED_FRAMES, 3'd2);
    expect_error(1, SOLVE_INFO, 3'd2);
    expect_error(1, TAPS, 3'd2);
    expect_error(1, TAPS + 16'(4 * 47), 3'd2);
    expect_error(1, BANK + 16'h0008, 3'd2);
    expect_error(1, CAPTURE + 16'h3FF0, 3'd2);
    read_expect(DIAG_LOAD, 32'h0000_00AA);
    check(host_requests == 0, "a refused window access reached a unit");

    // Windows not granted
    solve_busy = 1'b1;
    expect_error(0, PREAMBLE, 3'd2);
    expect_error(0, BANK, 3'd2);
    expect_error(1, PREAMBLE + 16'h0004, 3'd2);
    solve_busy = 1'b0;
    ev_solve_done = 1'b1;
    expect_error(0, CAPTURE, 3'd2);
    ev_solve_done = 1'b0;
    write_word(CTRL, 32'd1);
    expect_error(0, CAPTURE, 3'd2);
    expect_error(1, PREAMBLE, 3'd2);
    expect_error(0, BANK + 16'h07FC, 3'd2);
    write_word(CTRL, 32'd0);
    check(host_requests == 0, "a window access that was not granted reached a unit");
    end_case();

    // A one-cycle gap between two busy units is swept across the start of a
    // window access, which must never be granted inside the gap.
    begin_case("grant across a busy handover");
    for (int offset = 0; offset < 8; offset++) begin
      correlate_busy = 1'b1;
      fork
        transfer(0, BANK + 16'h0008, '0, 3'd2, result);
        begin
          repeat (offset) @(posedge clk);
          #0.1;
          correlate_busy = 1'b0;
          @(posedge clk);
          #0.1;
          accumulate_busy = 1'b1;
          repeat (12) @(posedge clk);
          #0.1;
          accumulate_busy = 1'b0;
        end
      join
      check(result.error && result.error_form, "window access during a busy handover");
      hclk_step();
    end
    end_case();

    begin_case("memory windows");
    transfer(1, PREAMBLE + 16'h0008 * 16'd17, 32'h1111_2222, 3'd2, result);
    waits_preamble_write = result.waits;
    check(!result.error, "preamble low half write");
    hclk_step();
    write_word(PREAMBLE + 16'h0008 * 16'd17 + 16'h0004, 32'h3333_4444);
    read_expect(PREAMBLE + 16'h0008 * 16'd17, 32'h1111_2222);
    transfer(0, PREAMBLE + 16'h0008 * 16'd17 + 16'h0004, '0, 3'd2, result);
    waits_preamble_read = result.waits;
    check(!result.error && result.rdata == 32'h3333_4444, "preamble high half read");
    hclk_step();
    read_expect(PREAMBLE + 16'h07F8, 32'hBEEF_00FF);
    read_expect(PREAMBLE + 16'h07FC, 32'hDEAD_00FF);
    transfer(0, CAPTURE + 16'h2000 + 16'h0010 * 16'd200 + 16'h000C, '0, 3'd2, result);
    waits_capture_read = result.waits;
    check(!result.error && result.rdata == capture_word({2'd2, 8'd200, 2'd3}), "capture read");
    hclk_step();
    read_expect(CAPTURE, capture_word(12'd0));
    read_expect(CAPTURE + 16'h3FFC, capture_word(12'hFFF));
    transfer(0, BANK + 16'h0400 + 16'h0008 * 16'd99 + 16'h0004, '0, 3'd2, result);
    waits_bank_read = result.waits;
    check(!result.error && result.rdata == bank_word({1'b1, 7'd99, 1'b1}), "bank read");
    hclk_step();
    read_expect(BANK, bank_word(9'd0));
    read_expect(BANK + 16'h07FC, bank_word(9'h1FF));
    end_case();

    begin_case("events, counters and irq");
    write_word(IRQ_ENABLE, 32'h0000_0004);
    pulse_event(ev_window_done);
    pulse_event(ev_solve_done);
    pulse_event(ev_short_frame);
    pulse_event(ev_dropped_frame);
    pulse_event(ev_dropped_frame);
    clk_cycles(4);
    check(!irq, "irq without an enabled event");
    read_expect(EVENTS, 32'h0000_001B);
    read_expect(SHORT_FRAMES, 32'd1);
    read_expect(DROPPED_FRAMES, 32'd2);
    pulse_event(ev_solve_fail);
    clk_cycles(3);
    check(irq, "irq after an enabled event");
    write_word(EVENTS, 32'h0000_0004);
    clk_cycles(3);
    check(!irq, "irq after the event is cleared");
    read_expect(EVENTS, 32'h0000_001B);
    write_word(EVENTS, 32'h0000_0011);
    read_expect(EVENTS, 32'h0000_000A);
    write_word(EVENTS, 32'hFFFF_FFFF);
    read_expect(EVENTS, 32'd0);

    // Saturation of both counters
    for (int n = 0; n < 65540; n++) begin
      @(posedge clk);
      #0.1;
      ev_short_frame = 1'b1;
      ev_dropped_frame = n[0];
    end
    @(posedge clk);
    #0.1;
    ev_short_frame = 1'b0;
    ev_dropped_frame = 1'b0;
    clk_cycles(2);
    hclk_step();
    read_expect(SHORT_FRAMES, 32'h0000_FFFF);
    read_expect(DROPPED_FRAMES, 32'h0000_8004);
    end_case();

    // Sweeps an event pulse across the W1C write so that one position sets
    // the bit in the cycle in which the write clears it.
    begin_case("set and clear of one event bit");
    coincidence = 0;
    for (int offset = 0; offset < 12; offset++) begin
      write_word(EVENTS, 32'h1F);
      pulse_event(ev_window_done);
      hclk_step();
      fork
        transfer(1, EVENTS, 32'h0000_0001, 3'd2, result);
        begin
          repeat (offset) @(posedge clk);
          #0.1;
          ev_window_done = 1'b1;
          @(posedge clk);
          if (u_regs.write_events && u_regs.access_wdata[0]) begin
            coincidence = 1;
            #0.1;
            check(u_regs.events[0], "set lost to a clear in the same cycle");
          end
          #0.1;
          ev_window_done = 1'b0;
        end
      join
      check(!result.error, "EVENTS write");
      hclk_step();
      clk_cycles(4);
      hclk_step();
    end
    check(coincidence, "no set fell in the cycle of the clear");
    write_word(EVENTS, 32'h1F);
    end_case();

    begin_case("bank restart");
    restarts_before = bank_restarts;
    write_word(CTRL, 32'd1);
    check(bank_restarts == restarts_before + 1, "ENABLE 0 to 1 while idle");
    write_word(CTRL, 32'd1);
    check(bank_restarts == restarts_before + 1, "ENABLE 1 to 1");
    read_expect(CTRL, 32'd1);
    read_expect(STATUS, 32'd0);
    write_word(CTRL, 32'd0);
    accumulate_busy = 1'b1;
    write_word(CTRL, 32'd1);
    check(bank_restarts == restarts_before + 1, "ENABLE 0 to 1 while busy");
    accumulate_busy = 1'b0;
    write_word(CTRL, 32'd0);
    read_expect(STATUS, 32'h0000_0020);
    end_case();

    // rst_n alone, asserted in each clk cycle of a slow window read and of a
    // register write, with a transfer in the first cycle after the clk domain
    // leaves reset.
    begin_case("rst_n alone in mid-transfer");
    bank_latency = 6;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        write_word(DIAG_LOAD, 32'h0000_0777);
        fork
          if (kind == 0) begin
            transfer(0, BANK + 16'h0010, '0, 3'd2, result);
          end else begin
            transfer(1, DIAG_LOAD, 32'h0000_0555, 3'd2, result);
          end
          begin
            @(posedge hclk);
            repeat (offset) @(posedge clk);
            #(0.05 + 0.07 * (offset % 6));
            pulse_rst_n(RST_N_CYCLES);
          end
        join
        check(!result.aborted, "transfer aborted");
        check(result.error_form, "ERROR not in its two-cycle form");
        check(result.error || !result.reset_while_waiting, "waiting transfer not ended by clk_reset");
        if (!result.error && kind == 0) begin
          check(result.rdata == bank_word(9'd4), "window read completed with wrong data");
        end
        // The next address phase is sampled on the first hclk edge that sees clk_reset low.
        transfer(1, DIAG_LOAD, 32'h0000_0ABC, 3'd2, result);
        check(!result.error, "write in the first cycle after rst_n");
        hclk_step();
        read_expect(DIAG_LOAD, 32'h0000_0ABC);
        read_expect(BANK + 16'h0014, bank_word(9'd5));
      end
    end
    bank_latency = 4;
    end_case();

    begin_case("transfers while the clk domain is in reset");
    write_word(BURSTS, 32'd9);
    rst_n = 1'b0;
    clk_cycles(RST_N_CYCLES);
    hclk_step();
    expect_error(0, ID, 3'd2, 1);
    expect_error(1, DIAG_LOAD, 3'd2, 1);
    check(burst_count == 8'd1, "BURSTS not reset");
    rst_n = 1'b1;
    wait (!clk_reset);
    hclk_step();

    // Releases rst_n a set time before an address phase is sampled, just
    // after and just before a clk edge, and finds the shortest time that
    // gets OKAY.
    first_ok_after_rst_n = 1000;
    for (int lead = 1; lead <= 8; lead++) begin
      for (int side = 0; side < 2; side++) begin
        rst_n = 1'b0;
        clk_cycles(RST_N_CYCLES + 1);
        @(posedge hclk);
        fork
          begin
            #(12.0 - lead + (side == 0 ? 0.05 : -0.05));
            rst_n = 1'b1;
          end
          begin
            #10.1;
            transfer(0, ID, '0, 3'd2, result);
          end
        join
        check(result.error_form, "ERROR not in its two-cycle form");
        $display("rst_n high %0d cycles %s 0.05 ns before the address phase: %s", lead, side == 0 ? "less" : "plus", result.error ? "error" : "okay");
        if (!result.error) begin
          check(result.rdata == 32'h4642_4951, "ID after rst_n");
          if (side == 0 && lead < first_ok_after_rst_n) begin
            first_ok_after_rst_n = lead;
          end
        end
        if (lead >= 5) begin
          check(!result.error, $sformatf("ERROR with rst_n high for %0d cycles", lead));
        end
        hclk_step();
        wait (!clk_reset);
        hclk_step();
      end
    end
    end_case();

    // hresetn alone, asserted in each clk cycle of a slow window read, with a
    // transfer in the first cycle after hresetn rises. The window read lasts
    // longer than hresetn, so the old access overlaps the new transfer.
    begin_case("hresetn alone in mid-transfer");
    for (int kind = 0; kind < 3; kind++) begin
      bank_latency = kind == 0 ? 9 : 3;
      for (int offset = 0; offset < 16; offset++) begin
        write_word(DIAG_LOAD, 32'h0000_0123);
        fork
          if (kind == 2) begin
            transfer(1, DIAG_LOAD, 32'h0000_0456, 3'd2, result);
          end else begin
            transfer(0, BANK + 16'h0020, '0, 3'd2, result);
          end
          begin
            @(posedge hclk);
            repeat (offset) @(posedge clk);
            #(0.05 + 0.13 * (offset % 4));
            pulse_hresetn(HRESETN_CYCLES);
          end
        join
        check(result.aborted || !result.error, "transfer before hresetn got ERROR");
        check(hreadyout && !hresp, "AHB outputs after hresetn");
        // Address phase in the first cycle after hresetn rises
        transfer(0, BANK + 16'h0018, '0, 3'd2, result);
        check(!result.error && !result.aborted && result.rdata == bank_word(9'd6), "window read in the first cycle after hresetn");
        transfer(0, DIAG_LOAD, '0, 3'd2, result);
        check(!result.error && (result.rdata == 32'h0123 || (kind == 2 && result.rdata == 32'h0456)), "DIAG_LOAD after hresetn");
        hclk_step();
      end
    end
    bank_latency = 4;
    end_case();

    begin_case("hresetn with an event pending");
    write_word(IRQ_ENABLE, 32'h0000_0001);
    pulse_event(ev_window_done);
    clk_cycles(4);
    check(irq, "irq for a pending event");
    hclk_step();
    hresetn = 1'b0;
    hreset_assert_edges = 0;
    while (irq) begin
      @(posedge hclk);
      #0.1;
      hreset_assert_edges++;
    end
    repeat (HRESETN_CYCLES - hreset_assert_edges) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    irq_return_edges = 0;
    while (!irq && irq_return_edges < 10) begin
      @(posedge hclk);
      #0.1;
      irq_return_edges++;
    end
    check(irq, "irq does not return after hresetn");
    read_expect(EVENTS, 32'h0000_0001);
    write_word(EVENTS, 32'h0000_0001);
    write_word(IRQ_ENABLE, 32'd0);
    clk_cycles(3);
    check(!irq, "irq after the clear");
    end_case();

    // Both resets in each clk cycle of a window read. rst_n is released
    // 5 clk cycles before the first transfer is sampled.
    begin_case("both resets in mid-transfer");
    bank_latency = 4;
    for (int offset = 0; offset < 14; offset++) begin
      write_word(DIAG_LOAD, 32'h0000_0321);
      fork
        transfer(offset[0], offset[0] ? DIAG_LOAD : PREAMBLE + 16'h0010, 32'h0000_0654, 3'd2, result);
        begin
          @(posedge hclk);
          repeat (offset) @(posedge clk);
          #(0.05 + 0.11 * (offset % 5));
          rst_n = 1'b0;
          hresetn = 1'b0;
          repeat (RST_N_CYCLES / 2 + 1) @(posedge hclk);
          #0.95;
          rst_n = 1'b1;
          repeat (2) @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
        end
      join
      check(result.aborted || !result.error, "transfer before both resets got ERROR");
      check(hreadyout && !hresp, "AHB outputs after both resets");
      transfer(1, DIAG_LOAD, 32'h0000_0987, 3'd2, result);
      check(!result.error, "write in the first cycle after both resets");
      hclk_step();
      read_expect(DIAG_LOAD, 32'h0000_0987);
      read_expect(PREAMBLE + 16'h0014, 32'hDEAD_0002);
    end
    end_case();

    begin_case("both resets released together");
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk_cycles(RST_N_CYCLES);
    @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    transfer(0, ID, '0, 3'd2, result);
    check(result.error && result.error_form, "transfer before the clk domain leaves reset");
    hclk_step();
    wait (!clk_reset);
    hclk_step();
    read_expect(ID, 32'h4642_4951);
    end_case();

    $display("");
    $display("wait states: register read %0d, register write %0d", waits_register_read, waits_register_write);
    $display("wait states: capture read %0d (unit latency 2), preamble read %0d and write %0d (3), bank read %0d (4)",
             waits_capture_read, waits_preamble_read, waits_preamble_write, waits_bank_read);
    $display("rst_n fall to clk_reset high: %0d to %0d clk edges", clk_reset_rise_min, clk_reset_rise_max);
    $display("rst_n rise to clk_reset low: %0d to %0d clk edges", clk_reset_fall_min, clk_reset_fall_max);
    $display("rst_n high before the first OKAY address phase: %0d clk cycles less 0.05 ns", first_ok_after_rst_n);
    $display("hresetn fall to hclk flops in reset: edge %0d", hreset_assert_edges);
    $display("hresetn rise to irq high again: %0d hclk edges", irq_return_edges);
    $display("accesses: %0d, host requests: %0d, bank restarts: %0d, failed checks: %0d", access_starts, host_requests, bank_restarts, check_failures);
    $display("control: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed != 0) begin
      $fatal(1, "control testbench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $fatal(1, "control testbench timed out");
  end

endmodule
