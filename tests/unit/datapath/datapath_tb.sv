// Testbench of capture, correlator and accumulator against the reference model.
module datapath_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import fogbow_pkg::*;

  // CLOCK
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DUT SIGNALS
  logic         reset;
  logic [127:0] smp_xi;
  logic [127:0] smp_xq;
  logic [127:0] smp_yi;
  logic [127:0] smp_yq;
  logic         smp_valid;
  logic         smp_sof;
  logic         enable;
  logic         bank_restart;
  logic [7:0]   burst_count;
  logic [15:0]  diag_load;
  logic         capture_busy;
  logic         correlate_busy;
  logic         accumulate_busy;
  logic         solve_busy;
  logic         active_bank;
  logic [7:0]   window_count;
  logic         ev_window_done;
  logic         ev_short_frame;
  logic         ev_dropped_frame;
  logic         window_ready;
  logic         sweep_read;
  logic [7:0]   sweep_addr;
  logic [127:0] rdata_xi;
  logic [127:0] rdata_xq;
  logic [127:0] rdata_yi;
  logic [127:0] rdata_yq;
  logic         result_valid;
  logic         result_last;
  logic [6:0]   result_base;
  logic [4:0]   result_count;
  logic [LANES*LANE_SUM_BITS-1:0] result_sums;
  logic         solve_start;
  logic [15:0]  solve_diag_load;
  logic         solver_read;
  logic [6:0]   solver_addr;
  logic [63:0]  solver_rdata;
  logic [13:0]  host_addr;
  logic         host_write;
  logic [31:0]  host_wdata;
  logic         host_req_capture;
  logic         host_req_preamble;
  logic         host_req_bank;
  logic         host_done_capture;
  logic         host_done_preamble;
  logic         host_done_bank;
  logic [31:0]  host_rdata_capture;
  logic [31:0]  host_rdata_preamble;
  logic [31:0]  host_rdata_bank;

  fogbow_capture u_capture (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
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
    .rdata_xi         (rdata_xi),
    .rdata_xq         (rdata_xq),
    .rdata_yi         (rdata_yi),
    .rdata_yq         (rdata_yq),
    .host_req         (host_req_capture),
    .host_addr        (host_addr[11:0]),
    .host_done        (host_done_capture),
    .host_rdata       (host_rdata_capture)
  );

  fogbow_correlator u_correlator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .window_ready   (window_ready),
    .correlate_busy (correlate_busy),
    .sweep_read     (sweep_read),
    .sweep_addr     (sweep_addr),
    .rdata_xi       (rdata_xi),
    .rdata_xq       (rdata_xq),
    .rdata_yi       (rdata_yi),
    .rdata_yq       (rdata_yq),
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

  fogbow_accumulator u_accumulator (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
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

  // VECTORS
  localparam int MAX_FRAMES = 6;
  localparam int MAX_WINDOWS = 3;

  logic [511:0] frames [MAX_FRAMES*BEATS];
  logic [63:0]  preamble [BEATS];
  logic [31:0]  expected_sums [MAX_WINDOWS*CORRELATIONS];
  logic [63:0]  expected_bank_zero [64];
  logic [63:0]  expected_bank_one [64];
  string        vectors;
  bit           saturate_run;

  // SCORE
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // MONITORS
  int edge_count = 0;
  int last_beat_edge = 0;
  int window_end_edge = 0;
  int window_cycles_max = 0;
  int windows_done = 0;
  int windows_swept = 0;
  int short_frames = 0;
  int dropped_frames = 0;
  int solve_starts = 0;
  int result_errors = 0;
  int result_sets = 0;
  int solve_busy_hold = 0;
  bit last_beat_now = 1'b0;
  bit hold_solver = 1'b0;
  logic [15:0] started_diag_load;

  always @(posedge clk) begin
    edge_count++;
    if (smp_valid && last_beat_now) begin
      last_beat_edge = edge_count;
    end
    if (window_ready) begin
      windows_swept++;
    end
    if (result_valid) begin
      result_sets++;
      for (int lane = 0; lane < int'(result_count); lane++) begin
        int window_index;
        int correlation;
        logic [31:0] expected;
        logic [31:0] got;
        window_index = saturate_run ? 0 : windows_swept - 1;
        correlation = int'(result_base) + lane;
        expected = expected_sums[window_index*CORRELATIONS + correlation];
        got = 32'($signed(result_sums[LANE_SUM_BITS*lane +: LANE_SUM_BITS]));
        if (got !== expected) begin
          result_errors++;
          if (result_errors < 10) begin
            $display("FAIL window %0d correlation %0d: %h, model %h", window_index, correlation, got, expected);
          end
        end
      end
    end
    if (ev_window_done) begin
      window_end_edge = edge_count - 1;
      windows_done++;
      if (window_end_edge - last_beat_edge > window_cycles_max) begin
        window_cycles_max = window_end_edge - last_beat_edge;
      end
    end
    if (ev_short_frame) begin
      short_frames++;
    end
    if (ev_dropped_frame) begin
      dropped_frames++;
    end
    if (solve_start) begin
      solve_starts++;
      started_diag_load = solve_diag_load;
    end
  end

  // Solver stand-in: busy for a while after each start, or held by the bench.
  always @(posedge clk) begin
    if (reset) begin
      solve_busy_hold <= 0;
    end else if (solve_start) begin
      solve_busy_hold <= 200;
    end else if (solve_busy_hold > 0) begin
      solve_busy_hold <= solve_busy_hold - 1;
    end
  end

  assign solve_busy = hold_solver | (solve_busy_hold > 0);

  // STIMULUS TASKS
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drive_frame(input int frame, input int beats, input bit start, input int gap_percent);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      while ($urandom_range(99) < gap_percent) begin
        smp_valid = 1'b0;
        smp_sof = 1'b1;
        @(negedge clk);
      end
      {smp_yq, smp_yi, smp_xq, smp_xi} = frames[frame*BEATS + beat];
      smp_valid = 1'b1;
      smp_sof = start && (beat == 0);
      last_beat_now = (beat == BEATS - 1);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    last_beat_now = 1'b0;
  endtask

  // Like the register block, enabling from idle restarts the active bank.
  task automatic set_enable(input bit value);
    @(negedge clk);
    bank_restart = value && !enable && !(capture_busy || correlate_busy || accumulate_busy || solve_busy);
    enable = value;
    @(negedge clk);
    bank_restart = 1'b0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((capture_busy || correlate_busy || accumulate_busy || solve_busy) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 200000, "engine returns to idle");
  endtask

  task automatic wait_windows(input int count);
    int guard;
    guard = 0;
    while (windows_done < count && guard < 2000000) begin
      @(negedge clk);
      guard++;
    end
    check(windows_done >= count, $sformatf("window %0d completes", count));
  endtask

  task automatic host_access(input int unit, input bit write, input logic [13:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int guard;
    logic done;
    @(negedge clk);
    host_addr = addr;
    host_write = write;
    host_wdata = data;
    host_req_capture = (unit == 0);
    host_req_preamble = (unit == 1);
    host_req_bank = (unit == 2);
    @(negedge clk);
    host_req_capture = 1'b0;
    host_req_preamble = 1'b0;
    host_req_bank = 1'b0;
    guard = 0;
    done = 1'b0;
    while (!done && guard < 8) begin
      case (unit)
        0: done = host_done_capture;
        1: done = host_done_preamble;
        default: done = host_done_bank;
      endcase
      case (unit)
        0: rdata = host_rdata_capture;
        1: rdata = host_rdata_preamble;
        default: rdata = host_rdata_bank;
      endcase
      if (!done) begin
        @(negedge clk);
        guard++;
      end
    end
    check(done, $sformatf("host access of unit %0d at %h answers", unit, addr));
  endtask

  task automatic load_preamble();
    logic [31:0] rdata;
    int errors;
    for (int word = 0; word < BEATS; word++) begin
      host_access(1, 1'b1, 14'({word, 1'b0}), preamble[word][31:0], rdata);
      host_access(1, 1'b1, 14'({word, 1'b1}), preamble[word][63:32], rdata);
    end
    errors = 0;
    for (int word = 0; word < BEATS; word++) begin
      for (int half = 0; half < 2; half++) begin
        host_access(1, 1'b0, 14'({word, half[0]}), 32'd0, rdata);
        if (rdata !== preamble[word][32*half +: 32]) begin
          errors++;
        end
      end
    end
    check(errors == 0, "preamble reads back");
  endtask

  task automatic check_bank(input int bank, input int expected_index, input string what);
    logic [31:0] rdata;
    logic [63:0] expected_word;
    int errors;
    errors = 0;
    for (int word = 0; word < CORRELATIONS / 2; word++) begin
      for (int half = 0; half < 2; half++) begin
        host_access(2, 1'b0, 14'({bank[0], word[6:0], half[0]}), 32'd0, rdata);
        expected_word = (expected_index == 0) ? expected_bank_zero[word] : expected_bank_one[word];
        if (rdata !== expected_word[32*half +: 32]) begin
          errors++;
          if (errors < 6) begin
            $display("FAIL bank %0d word %0d half %0d: %h, model %h", bank, word, half, rdata, expected_word[32*half +: 32]);
          end
        end
      end
    end
    check(errors == 0, what);
  endtask

  task automatic check_capture(input int frame_low, input int low_words, input int frame_high);
    logic [31:0] rdata;
    logic [511:0] beat_data;
    int errors;
    errors = 0;
    for (int word = 0; word < BEATS; word += 7) begin
      beat_data = frames[(word < low_words ? frame_low : frame_high)*BEATS + word];
      for (int rail = 0; rail < RAILS; rail++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          host_access(0, 1'b0, 14'({rail[1:0], word[7:0], quarter[1:0]}), 32'd0, rdata);
          if (rdata !== beat_data[128*rail + 32*quarter +: 32]) begin
            errors++;
          end
        end
      end
    end
    check(errors == 0, "capture window reads back");
  endtask

  // SCENARIOS
  task automatic mixed_run();
    int windows_before;
    int starts_before;
    int solver_errors;

    burst_count = 8'd2;
    diag_load = 16'h1234;
    load_preamble();
    set_enable(1'b1);

    // Beats outside a frame are ignored.
    drive_frame(5, 20, 1'b0, 0);
    idle(5);
    check(!capture_busy && windows_swept == 0, "beats without a frame start are ignored");

    // Window 0 with gaps on the bus.
    drive_frame(0, BEATS, 1'b1, 10);
    wait_windows(1);
    idle(3);
    check(window_count == 8'd1 && active_bank == 1'b0 && solve_starts == 0, "first window counted without a swap");

    // Window 1 fills the bank while the solver is still busy, and a frame
    // arriving during its sweep is dropped.
    drive_frame(1, BEATS, 1'b1, 0);
    idle(100);
    drive_frame(5, 30, 1'b1, 0);
    check(dropped_frames == 1, "frame start during a sweep is dropped");
    hold_solver = 1'b1;
    wait_windows(2);
    idle(20);
    check(solve_starts == 0 && accumulate_busy && active_bank == 1'b0, "swap waits for the solver");
    starts_before = solve_starts;
    @(negedge clk);
    hold_solver = 1'b0;
    idle(3);
    check(solve_starts == starts_before + 1 && started_diag_load == 16'h1234, "swap starts the solve with the diagonal load");
    check(active_bank == 1'b1 && window_count == 8'd0 && !accumulate_busy, "new active bank after the swap");

    // The solver reads the full bank while the next window is captured.
    solver_errors = 0;
    for (int word = 0; word < CORRELATIONS / 2; word++) begin
      @(negedge clk);
      solver_read = 1'b1;
      solver_addr = 7'(word);
      @(negedge clk);
      solver_read = 1'b0;
      if (solver_rdata !== expected_bank_zero[word]) begin
        solver_errors++;
      end
    end
    check(solver_errors == 0, "solver port reads the full bank");

    // A short frame restarts the window, then window 2 goes into bank 1.
    diag_load = 16'h0042;
    drive_frame(2, 100, 1'b1, 5);
    drive_frame(3, BEATS, 1'b1, 5);
    check(short_frames == 1, "frame start during capture restarts the window");
    wait_windows(3);
    idle(5);
    check(window_count == 8'd1 && active_bank == 1'b1, "window 2 counted in bank 1");

    // Clearing enable discards a capture at once.
    windows_before = windows_swept;
    drive_frame(4, 50, 1'b1, 0);
    @(negedge clk);
    check(capture_busy, "capture busy during a frame");
    set_enable(1'b0);
    check(!capture_busy, "disable discards the capture");
    drive_frame(4, 10, 1'b1, 0);
    idle(300);
    check(windows_swept == windows_before && short_frames == 1 && dropped_frames == 1, "frames ignored while disabled");

    wait_idle();
    check(result_errors == 0 && result_sets == 3 * (result_count_total()), "result sets equal the model");
    check_bank(0, 0, "bank 0 holds windows 0 and 1");
    check_bank(1, 1, "bank 1 holds window 2");
    check_capture(4, 50, 3);

    // Enabling from idle restarts the active bank.
    set_enable(1'b1);
    check(window_count == 8'd0 && active_bank == 1'b1, "restart keeps the bank and clears the count");
  endtask

  function automatic int result_count_total();
    int full_sweeps;
    int leftover;
    full_sweeps = CORRELATIONS / LANES;
    leftover = CORRELATIONS - full_sweeps * LANES;
    return full_sweeps + ((leftover != 0) ? 1 : 0);
  endfunction

  task automatic saturate_runs();
    burst_count = 8'd33;
    diag_load = 16'h0800;
    load_preamble();
    set_enable(1'b1);
    for (int window = 0; window < 33; window++) begin
      drive_frame(0, BEATS, 1'b1, 0);
      wait_windows(window + 1);
      idle(2);
    end
    idle(5);
    check(solve_starts == 1 && active_bank == 1'b1, "33 windows swap once");
    set_enable(1'b0);
    wait_idle();
    check(result_errors == 0, "result sets equal the model");
    check_bank(0, 0, "saturated bank equals the model");
  endtask

  // MAIN
  initial begin
    saturate_run = $test$plusargs("saturate");
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL no +vectors= folder");
      $finish;
    end
    if (saturate_run) begin
      $readmemh({vectors, "/saturate_frames.hex"}, frames, 0, BEATS - 1);
      $readmemh({vectors, "/saturate_preamble.hex"}, preamble);
      $readmemh({vectors, "/saturate_corr.hex"}, expected_sums, 0, CORRELATIONS - 1);
      $readmemh({vectors, "/saturate_bank.hex"}, expected_bank_zero, 0, CORRELATIONS / 2 - 1);
    end else begin
      $readmemh({vectors, "/frames.hex"}, frames);
      $readmemh({vectors, "/preamble.hex"}, preamble);
      $readmemh({vectors, "/corr.hex"}, expected_sums);
      $readmemh({vectors, "/bank0.hex"}, expected_bank_zero, 0, CORRELATIONS / 2 - 1);
      $readmemh({vectors, "/bank1.hex"}, expected_bank_one, 0, CORRELATIONS / 2 - 1);
    end

    reset = 1'b1;
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    {smp_yq, smp_yi, smp_xq, smp_xi} = '0;
    enable = 1'b0;
    bank_restart = 1'b0;
    burst_count = 8'd1;
    diag_load = 16'd0;
    solver_read = 1'b0;
    solver_addr = 7'd0;
    host_addr = '0;
    host_write = 1'b0;
    host_wdata = '0;
    host_req_capture = 1'b0;
    host_req_preamble = 1'b0;
    host_req_bank = 1'b0;
    idle(8);
    reset = 1'b0;
    idle(4);
    check(!capture_busy && !correlate_busy && !accumulate_busy && active_bank == 1'b0 && window_count == 8'd0, "reset state");

    if (saturate_run) begin
      saturate_runs();
    end else begin
      mixed_run();
    end

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE window_cycles %0d", window_cycles_max);
    if (LANES >= 12) begin
      check(window_cycles_max > 0 && window_cycles_max <= 43500, $sformatf("window cycles %0d within 43,500", window_cycles_max));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
