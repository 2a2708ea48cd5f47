// Accumulator banks with read-modify-write of each result set and the bank swap.
module fogbow_accumulator
  import fogbow_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           result_valid,
  input  logic                           result_last,
  input  logic [6:0]                     result_base,
  input  logic [4:0]                     result_count,
  input  logic [LANES*LANE_SUM_BITS-1:0] result_sums,

  input  logic [7:0]                     burst_count,
  input  logic [15:0]                    diag_load,
  input  logic                           bank_restart,
  output logic                           accumulate_busy,
  output logic                           active_bank,
  output logic [7:0]                     window_count,
  output logic                           ev_window_done,
  output logic                           ev_saturated,

  input  logic                           solve_busy,
  output logic                           solve_start,
  output logic [15:0]                    solve_diag_load,
  input  logic                           solver_read,
  input  logic [6:0]                     solver_addr,
  output logic [63:0]                    solver_rdata,

  input  logic                           host_req,
  input  logic [8:0]                     host_addr,
  output logic                           host_done,
  output logic [31:0]                    host_rdata
);

  localparam int HALF_BITS = BANK_SUM_BITS;

  // WORD ISSUE
  // The lane index of a low half starts at -1 when the set begins on an odd correlation.
  logic              issuing;
  logic [6:0]        issue_word;
  logic [6:0]        end_word;
  logic              set_last;
  logic signed [6:0] low_index;
  logic signed [6:0] high_index;
  logic              low_present;
  logic              high_present;
  logic [7:0]        set_end;

  assign set_end = {1'b0, result_base} + {3'd0, result_count} - 8'd1;
  assign high_index = low_index + 7'sd1;
  assign low_present = (low_index >= 7'sd0) && (low_index < $signed({2'd0, result_count}));
  assign high_present = high_index < $signed({2'd0, result_count});

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
    end else if (result_valid) begin
      issuing <= 1'b1;
    end else if (issue_word == end_word) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      issue_word <= {1'b0, result_base[6:1]};
      end_word <= set_end[7:1];
      set_last <= result_last;
      low_index <= result_base[0] ? -7'sd1 : 7'sd0;
    end else if (issuing) begin
      issue_word <= issue_word + 7'd1;
      low_index <= low_index + 7'sd2;
    end
  end

  // PIPELINE CLOCK
  // Stage data registers load on every open edge and are qualified by the stage valid flags.
  logic pipe_clk;
  logic read_valid;
  logic add_valid;
  logic write_valid;

  fogbow_clock_gate #(.DRIVE(4)) u_pipe_gate (
    .clk         (clk),
    .enable      (issuing | read_valid | add_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // READ STAGE
  logic                     read_last;
  logic [6:0]               read_word;
  logic                     read_low_present;
  logic                     read_high_present;
  logic [LANE_SUM_BITS-1:0] read_low_sum;
  logic [LANE_SUM_BITS-1:0] read_high_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issuing;
    end
  end

  always_ff @(posedge pipe_clk) begin
    read_last <= set_last & (issue_word == end_word);
    read_word <= issue_word;
    read_low_present <= low_present;
    read_high_present <= high_present;
    read_low_sum <= result_sums[LANE_SUM_BITS*low_index[3:0] +: LANE_SUM_BITS];
    read_high_sum <= result_sums[LANE_SUM_BITS*high_index[3:0] +: LANE_SUM_BITS];
  end

  // ADD STAGE
  logic                     add_last;
  logic [6:0]               add_word;
  logic                     add_low_present;
  logic                     add_high_present;
  logic [LANE_SUM_BITS-1:0] add_low_sum;
  logic [LANE_SUM_BITS-1:0] add_high_sum;
  logic [63:0]              add_old;
  logic [63:0]              bank_data [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    add_last <= read_last;
    add_word <= read_word;
    add_low_present <= read_low_present;
    add_high_present <= read_high_present;
    add_low_sum <= read_low_sum;
    add_high_sum <= read_high_sum;
    add_old <= bank_data[active_bank];
  end

  // The first window of a bank writes the sum, so the bank is never cleared.
  function automatic logic [HALF_BITS-1:0] entry_update(logic [HALF_BITS-1:0] old, logic [LANE_SUM_BITS-1:0] window_sum, logic first);
    logic signed [HALF_BITS:0] total;
    logic [HALF_BITS-1:0]      entry;
    total = $signed({old[HALF_BITS-1], old}) + (HALF_BITS+1)'($signed(window_sum));
    if (first) begin
      entry = HALF_BITS'($signed(window_sum));
    end else if (total[HALF_BITS] != total[HALF_BITS-1]) begin
      entry = {total[HALF_BITS], {(HALF_BITS-1){~total[HALF_BITS]}}};
    end else begin
      entry = total[HALF_BITS-1:0];
    end
    return entry;
  endfunction

  function automatic logic entry_clamps(logic [HALF_BITS-1:0] old, logic [LANE_SUM_BITS-1:0] window_sum, logic first);
    logic signed [HALF_BITS:0] total;
    total = $signed({old[HALF_BITS-1], old}) + (HALF_BITS+1)'($signed(window_sum));
    return !first && (total[HALF_BITS] != total[HALF_BITS-1]);
  endfunction

  // WRITE STAGE
  logic        first_window;
  logic        write_last;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [1:0]  write_clamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    write_last <= add_last;
    write_word <= add_word;
    write_data[31:0] <= entry_update(add_old[31:0], add_low_sum, first_window);
    write_data[63:32] <= entry_update(add_old[63:32], add_high_sum, first_window);
    write_mask <= {{32{add_high_present}}, {32{add_low_present}}};
    write_clamp[0] <= add_low_present & entry_clamps(add_old[31:0], add_low_sum, first_window);
    write_clamp[1] <= add_high_present & entry_clamps(add_old[63:32], add_high_sum, first_window);
  end

  // BANKS
  logic       host_bank;
  logic [6:0] host_word;
  logic       host_half;

  assign host_bank = host_addr[8];
  assign host_word = host_addr[7:1];
  assign host_half = host_addr[0];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic       is_active;
    logic       bank_read;
    logic [6:0] bank_read_addr;

    assign is_active = active_bank == bank;
    assign bank_read = (is_active ? issuing : solver_read) | (host_req & (host_bank == bank));

    always_comb begin
      if (host_req) begin
        bank_read_addr = host_word;
      end else if (is_active) begin
        bank_read_addr = issue_word;
      end else begin
        bank_read_addr = solver_addr;
      end
    end

    fogbow_sram_128x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .read        (bank_read),
      .read_addr   (bank_read_addr),
      .read_data   (bank_data[bank]),
      .write       (write_valid & is_active),
      .write_addr  (write_word),
      .write_data  (write_data),
      .write_mask  (write_mask)
    );
  end

  assign solver_rdata = bank_data[~active_bank];

  // BANK CONTROL
  logic        swap_pending;
  logic        count_reached;
  logic        window_end;
  logic        bank_start;
  logic [7:0]  next_count;
  logic [7:0]  working_bursts;
  logic [15:0] working_diag;

  assign window_end = write_valid & write_last;
  assign next_count = (window_count == 8'd255) ? 8'd255 : window_count + 8'd1;
  assign solve_start = swap_pending & count_reached & ~solve_busy;
  assign solve_diag_load = working_diag;
  assign bank_start = reset | bank_restart | solve_start;

  // A burst count of zero needs no special case, because the new count is at least one.
  always_ff @(posedge clk) begin
    if (reset) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
      count_reached <= 1'b0;
      ev_window_done <= 1'b0;
      ev_saturated <= 1'b0;
    end else begin
      ev_window_done <= window_end;
      ev_saturated <= write_valid & (|write_clamp);
      if (window_end) begin
        swap_pending <= 1'b1;
        count_reached <= next_count >= working_bursts;
      end else if (solve_start || !count_reached) begin
        swap_pending <= 1'b0;
      end
      if (solve_start) begin
        active_bank <= ~active_bank;
      end
    end
  end

  // WORKING REGISTERS
  always_ff @(posedge clk) begin
    if (bank_start) begin
      window_count <= 8'd0;
      first_window <= 1'b1;
      working_bursts <= burst_count;
      working_diag <= diag_load;
    end else if (window_end) begin
      window_count <= next_count;
      first_window <= 1'b0;
    end
  end

  // HOST READ
  logic host_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_read <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_read <= host_req;
      host_done <= host_read;
    end
  end

  always_ff @(posedge clk) begin
    if (host_read) begin
      host_rdata <= host_half ? bank_data[host_bank][63:32] : bank_data[host_bank][31:0];
    end
  end

  assign accumulate_busy = result_valid | issuing | read_valid | add_valid | write_valid | swap_pending;

  // ASSERTIONS
  // Fogbow-IQC plan, Accumulator banks (ping-pong)
  a_bank_ping_pong: assert property (@(posedge clk) disable iff (reset)
    !(gen_bank[0].u_sram.write && (active_bank || host_req)) && !(gen_bank[1].u_sram.write && (!active_bank || host_req)))
    else $error("bank written while another unit owns it");

  a_solver_reads_full_bank: assert property (@(posedge clk) disable iff (reset)
    solver_read && !host_req |->
      (active_bank ? gen_bank[0].u_sram.read && gen_bank[0].u_sram.read_addr == solver_addr
                   : gen_bank[1].u_sram.read && gen_bank[1].u_sram.read_addr == solver_addr))
    else $error("solver read not served from the full bank");

  // Fogbow-IQC interface, Memory windows
  a_host_reads_addressed_word: assert property (@(posedge clk) disable iff (reset)
    host_req |-> (host_addr[8] ? gen_bank[1].u_sram.read && gen_bank[1].u_sram.read_addr == host_addr[7:1]
                               : gen_bank[0].u_sram.read && gen_bank[0].u_sram.read_addr == host_addr[7:1]))
    else $error("host request did not read its bank word");

  a_one_read_per_request: assert property (@(posedge clk) disable iff (reset)
    $past(host_req) |-> !host_req)
    else $error("host request held for a second bank read");

  a_reply_per_request: assert property (@(posedge clk) disable iff (reset)
    host_done |-> $past(host_req, 2))
    else $error("host reply not two cycles after its request");

  // Fogbow-IQC plan, Accumulator banks (windows and swap)
  a_first_window_writes: assert property (@(posedge clk) disable iff (reset)
    write_valid && window_count == 8'd0 |->
      (!write_mask[0] || write_data[31:0] == 32'($signed($past(add_low_sum))))
      && (!write_mask[32] || write_data[63:32] == 32'($signed($past(add_high_sum)))))
    else $error("first window of a bank did not write its sums");

  a_later_windows_add: assert property (@(posedge clk) disable iff (reset)
    write_valid && window_count != 8'd0 && write_mask[0] |->
      write_data[31:0] ==
        ((34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) > 34'sd2147483647) ? 32'h7FFF_FFFF
       : (34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) < -34'sd2147483648) ? 32'h8000_0000
       : 32'($signed($past(add_old[31:0])) + $signed($past(add_low_sum)))))
    else $error("later window did not add with saturation");

  // Fogbow-IQC interface, Registers (SATURATED)
  a_saturated_on_clamp: assert property (@(posedge clk) disable iff (reset)
    write_valid && window_count != 8'd0 && (
      write_mask[0] && (34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) > 34'sd2147483647
                     || 34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) < -34'sd2147483648)
      || write_mask[32] && (34'sd0 + $signed($past(add_old[63:32])) + $signed($past(add_high_sum)) > 34'sd2147483647
                         || 34'sd0 + $signed($past(add_old[63:32])) + $signed($past(add_high_sum)) < -34'sd2147483648))
    |=> ev_saturated)
    else $error("clamping bank add did not raise SATURATED");

  a_saturated_only_on_clamp: assert property (@(posedge clk) disable iff (reset)
    !(write_valid && window_count != 8'd0 && (
        write_mask[0] && (34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) > 34'sd2147483647
                       || 34'sd0 + $signed($past(add_old[31:0])) + $signed($past(add_low_sum)) < -34'sd2147483648)
        || write_mask[32] && (34'sd0 + $signed($past(add_old[63:32])) + $signed($past(add_high_sum)) > 34'sd2147483647
                           || 34'sd0 + $signed($past(add_old[63:32])) + $signed($past(add_high_sum)) < -34'sd2147483648)))
    |=> !ev_saturated)
    else $error("SATURATED raised without a clamping bank add");

  a_swap_at_window_end: assert property (@(posedge clk) disable iff (reset)
    solve_start |-> !solve_busy && !result_valid && !issuing && !read_valid && !add_valid && !write_valid
      && window_count != 8'd0 && window_count >= working_bursts)
    else $error("swap away from a window boundary");

  a_window_end_swaps: assert property (@(posedge clk) disable iff (reset)
    ev_window_done && !solve_busy && window_count != 8'd0 && window_count >= working_bursts |-> solve_start)
    else $error("window count reached without a swap");

  a_bank_toggles_at_swap: assert property (@(posedge clk) disable iff (reset)
    (active_bank != $past(active_bank)) == $past(solve_start))
    else $error("active bank changed away from a swap");

  a_working_copied_at_start: assert property (@(posedge clk) disable iff (reset)
    $past(bank_restart) || $past(solve_start) |->
      window_count == 8'd0 && working_bursts == $past(burst_count) && working_diag == $past(diag_load))
    else $error("bank start did not copy its working registers");

  a_working_held_in_bank: assert property (@(posedge clk) disable iff (reset)
    !$past(reset) && !$past(bank_restart) && !$past(solve_start) |-> $stable(working_bursts) && $stable(working_diag))
    else $error("working registers changed inside a bank");

  a_pipe_clock_for_results: assert property (@(posedge clk) disable iff (reset)
    u_pipe_gate.enable |-> $past(result_valid) || $past(result_valid, 2) || $past(result_valid, 3)
      || $past(result_valid, 4) || $past(result_valid, 5) || $past(result_valid, 6) || $past(result_valid, 7)
      || $past(result_valid, 8) || $past(result_valid, 9) || $past(result_valid, 10) || $past(result_valid, 11))
    else $error("accumulator pipeline clocked with no result set");

  // Fogbow-IQC plan, Clocks, resets and modes
  a_reset_idle: assert property (@(posedge clk)
    $past(reset) |-> !issuing && !read_valid && !add_valid && !write_valid && !swap_pending
      && !active_bank && window_count == 8'd0 && !ev_window_done && !ev_saturated && !host_done)
    else $error("accumulator not idle in reset");

endmodule
