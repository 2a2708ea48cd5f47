// Unit testbench of the solver and the tap output against one model case.
module solver_tb;
  import fogbow_pkg::*;

  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic                   solve_start = 1'b0;
  logic [15:0]            solve_diag_load = '0;
  logic                   solver_read;
  logic [6:0]             solver_addr;
  logic [63:0]            solver_rdata;
  logic                   solve_busy;
  logic                   ev_solve_fail;
  logic [4:0]             solve_exponent;
  logic [3:0]             fail_column;
  logic                   tap_write;
  logic [5:0]             tap_write_index;
  logic [SOLVER_BITS-1:0] tap_write_value;
  logic                   tap_commit;
  logic [5:0]             tap_read_index = '0;
  logic [TAP_BITS-1:0]    tap_read_value;
  logic [575:0]           tap_data;
  logic                   tap_load;

  always #500 clk = !clk;

  fogbow_solver u_solver (.scan_en(1'b0), .*);
  fogbow_tap_output u_tap_output (.scan_en(1'b0), .*);

  // BANK
  logic [63:0] bank [128];

  always_ff @(posedge clk) begin
    if (solver_read) begin
      solver_rdata <= bank[solver_addr];
    end
  end

  // CASE FOLDER
  string       case_path;
  logic [31:0] params [8];
  logic [11:0] expected_tap [48];
  logic [15:0] diagonal_load;
  logic [4:0]  expected_exponent;
  logic        expected_fail;
  logic [3:0]  expected_column;

  // A missing or short file must stop the run, because $readmemh only warns.
  function automatic void check_lines(string path, int expected);
    int    file;
    int    lines;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    lines = 0;
    while ($fgets(line, file) != 0) begin
      lines++;
    end
    $fclose(file);
    if (lines != expected) begin
      $fatal(1, "%s has %0d lines, expected %0d", path, lines, expected);
    end
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    check_lines({case_path, "/params.hex"}, 8);
    check_lines({case_path, "/bank.hex"}, 63);
    check_lines({case_path, "/taps.hex"}, 48);
    $readmemh({case_path, "/params.hex"}, params);
    $readmemh({case_path, "/bank.hex"}, bank, 0, 62);
    $readmemh({case_path, "/taps.hex"}, expected_tap);
    for (int w = 63; w < 128; w++) begin
      bank[w] = {2{32'hdead_beef}};
    end
    diagonal_load = params[2][15:0];
    expected_fail = params[3][0];
    expected_column = params[4][3:0];
    expected_exponent = params[5][4:0];
  end

  // DEPENDENCY DISTANCE
  // Cycles from the read of a lane operation to the first read of its result.
  int cycle_count = 0;
  int produced [REGFILE_ENTRIES];
  int nearest = 1000;

  initial begin
    for (int e = 0; e < REGFILE_ENTRIES; e++) begin
      produced[e] = -1;
    end
  end

  // The lanes register their read addresses one-hot, a bit an entry.
  function automatic logic [6:0] select_addr(input logic [REGFILE_ENTRIES-1:0] select);
    select_addr = 7'h7f;
    for (int e = 0; e < REGFILE_ENTRIES; e++) begin
      if (select[e]) begin
        select_addr = 7'(e);
      end
    end
  endfunction

  task automatic note_read(input logic [6:0] addr);
    if (produced[addr] >= 0 && cycle_count - produced[addr] < nearest) begin
      nearest = cycle_count - produced[addr];
    end
  endtask

  always @(posedge clk) begin
    cycle_count++;
    if (u_solver.gen_lane[0].u_lane.read_valid) begin
      note_read(select_addr(u_solver.gen_lane[0].u_lane.read_select_a));
      if (!u_solver.gen_lane[0].u_lane.read_one) begin
        note_read(select_addr(u_solver.gen_lane[0].u_lane.read_select_b));
      end
    end
    if (u_solver.gen_lane[1].u_lane.read_valid) begin
      note_read(select_addr(u_solver.gen_lane[1].u_lane.read_select_a));
      if (!u_solver.gen_lane[1].u_lane.read_one) begin
        note_read(select_addr(u_solver.gen_lane[1].u_lane.read_select_b));
      end
    end
    if (u_solver.gen_lane[0].u_lane.write_valid) begin
      produced[u_solver.gen_lane[0].u_lane.write_addr] = cycle_count - 4;
    end
    if (u_solver.gen_lane[1].u_lane.write_valid) begin
      produced[u_solver.gen_lane[1].u_lane.write_addr] = cycle_count - 4;
    end
  end

  // RUN
  int cycles;
  int errors;
  int timeout;

  initial begin
    errors = 0;
    repeat (8) @(posedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);
    if (tap_data != '0 || tap_load || solve_busy) begin
      $display("ERROR reset state");
      errors++;
    end
    // The second solve starts right after the first, to check the restart.
    for (int run = 0; run < 2; run++) begin
      // Inputs change on the falling edge to stay clear of the gated clocks.
      @(negedge clk);
      solve_start = 1'b1;
      solve_diag_load = diagonal_load;
      @(negedge clk);
      solve_start = 1'b0;
      solve_diag_load = ~diagonal_load;
      @(posedge clk);
      cycles = 1;
      timeout = 0;
      while (!tap_load && !ev_solve_fail && timeout < 5000) begin
        @(posedge clk);
        cycles++;
        timeout++;
      end
      if (timeout >= 5000) begin
        $fatal(1, "time-out after %0d cycles", timeout);
      end
      if (ev_solve_fail != expected_fail) begin
        $display("ERROR fail %0d expected %0d", ev_solve_fail, expected_fail);
        errors++;
      end
      if (solve_exponent != expected_exponent) begin
        $display("ERROR exponent %0d expected %0d", solve_exponent, expected_exponent);
        errors++;
      end
      if (ev_solve_fail) begin
        @(posedge clk);
        if (fail_column != expected_column) begin
          $display("ERROR fail column %0d expected %0d", fail_column, expected_column);
          errors++;
        end
      end else begin
        for (int t = 0; t < 48; t++) begin
          if (tap_data[12*t +: 12] != expected_tap[t]) begin
            $display("ERROR tap %0d = %h expected %h", t, tap_data[12*t +: 12], expected_tap[t]);
            errors++;
          end
        end
      end
      @(posedge clk);
      if (solve_busy || tap_load) begin
        $display("ERROR busy or load after the end");
        errors++;
      end
    end
    for (int t = 0; t < 48; t++) begin
      @(negedge clk);
      tap_read_index = 6'(t);
      #1;
      if (tap_read_value != tap_data[12*t +: 12]) begin
        $display("ERROR tap read %0d", t);
        errors++;
      end
      @(posedge clk);
    end
    if (!expected_fail && nearest != 5) begin
      $display("ERROR dependency distance %0d", nearest);
      errors++;
    end
    $display("%s %s cycles %0d dependency %0d", errors == 0 ? "PASS" : "FAIL", case_path, cycles, nearest);
    $finish;
  end

endmodule
