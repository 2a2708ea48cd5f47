// Chip testbench on a netlist, with a watch on the solver's register-file dependencies.
`timescale 1ns / 1ps

module netlist_bench;

  localparam int ENTRIES = 90;
  localparam int DEPTH = 8;                  // operations in flight in one lane
  localparam int NEAR = 12;                  // distances counted one by one
  localparam logic [17:0] ONE = 18'h10000;

  fogbow_tb bench ();

  // TAPS
  logic [1:0]       multiply_valid;
  logic [1:0]       round_valid;
  logic [1:0]       read_one;
  logic [1:0]       read_write;
  logic [1:0][6:0]  read_addr_a;
  logic [1:0][6:0]  read_addr_b;
  logic [1:0][6:0]  read_addr_w;
  logic [1:0]       write_flag;
  logic [1:0][6:0]  write_addr;
  logic [1:0][17:0] result;
  logic [1:0][17:0] operand_a;
  logic [1:0][17:0] operand_b;
  logic             rsqrt_write;
  logic [6:0]       rsqrt_addr;
  logic             load_write;
  logic [6:1]       load_addr;

  msub_taps taps (.*);

  // LAST WRITE OF EACH ENTRY
  typedef enum logic [1:0] {NONE, LANE_0, LANE_1, OTHER} writer_t;

  writer_t     writer [ENTRIES];
  longint      written [ENTRIES];            // cycle of the write
  longint      produced [ENTRIES];           // read cycle of the operation that wrote it
  logic [17:0] value [ENTRIES];

  // OPERATIONS IN FLIGHT
  // A lane keeps its operations in order, so the one that leaves the write
  // stage is the oldest one read.
  longint     flight_read [2][DEPTH];
  logic [6:0] flight_entry [2][DEPTH];
  logic       flight_writes [2][DEPTH];
  int         flight_count [2];

  // COUNTS
  longint cycle;
  int     reads;
  int     dependent;
  int     checked;
  int     mismatches;
  int     hazards;
  int     overflows;
  int     near [NEAR + 1][2][2];             // distance, producer lane, reader lane
  int     shortest;
  string  shortest_where;

  // SAMPLES OF THE CYCLE BEFORE
  // The netlist keeps no register named read_valid or result_valid, since the
  // solver leaves those lane outputs open. A read therefore shows as
  // multiply_valid a cycle after its addresses, and a write as round_valid a
  // cycle before it.
  logic [1:0]      last_round_valid;
  logic [1:0]      last_read_one;
  logic [1:0]      last_read_write;
  logic [1:0][6:0] last_read_addr_a;
  logic [1:0][6:0] last_read_addr_b;
  logic [1:0][6:0] last_read_addr_w;

  initial begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      writer[entry] = NONE;
    end
    flight_count = '{0, 0};
    shortest = 1_000_000;
    last_round_valid = '0;
  end

  // One operand read in cycle read_cycle by lane reader, and the operand register it filled.
  task automatic note_read(input int reader, input logic [6:0] entry, input longint read_cycle,
                           input logic [17:0] operand);
    int distance;

    reads++;
    if (entry >= ENTRIES) begin
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < flight_count[lane]; slot++) begin
        if (flight_writes[lane][slot] && flight_entry[lane][slot] == entry && flight_read[lane][slot] < read_cycle) begin
          hazards++;
          if (hazards <= 10) begin
            $display("MSUB hazard: lane %0d reads entry %0d in cycle %0d before lane %0d writes it (read in cycle %0d)",
                     reader, entry, read_cycle, lane, flight_read[lane][slot]);
          end
        end
      end
    end
    if (writer[entry] inside {LANE_0, LANE_1} && written[entry] == read_cycle) begin
      hazards++;
      if (hazards <= 10) begin
        $display("MSUB hazard: lane %0d reads entry %0d in cycle %0d, the cycle in which it is written", reader, entry,
                 read_cycle);
      end
    end
    if (writer[entry] inside {LANE_0, LANE_1} && written[entry] < read_cycle) begin
      dependent++;
      distance = int'(read_cycle - produced[entry]);
      if (distance <= NEAR) begin
        near[distance][writer[entry] == LANE_1][reader]++;
      end
      if (distance < shortest) begin
        shortest = distance;
        shortest_where = $sformatf("lane %0d to lane %0d, entry %0d read in cycle %0d", writer[entry] == LANE_1,
                                   reader, entry, read_cycle);
      end
      checked++;
      if (operand !== value[entry]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MSUB mismatch: lane %0d read %h from entry %0d in cycle %0d, lane %0d wrote %h", reader, operand,
                   entry, read_cycle, writer[entry] == LANE_1, value[entry]);
        end
      end
    end
  endtask

  always @(negedge bench.clk) begin
    cycle++;

    // READS OF THE CYCLE BEFORE
    for (int lane = 0; lane < 2; lane++) begin
      if (multiply_valid[lane]) begin
        note_read(lane, last_read_addr_a[lane], cycle - 1, operand_a[lane]);
        if (!last_read_one[lane]) begin
          note_read(lane, last_read_addr_b[lane], cycle - 1, operand_b[lane]);
        end else if (operand_b[lane] !== ONE) begin
          mismatches++;
          $display("MSUB mismatch: lane %0d has operand b %h in place of 1.0 in cycle %0d", lane, operand_b[lane], cycle);
        end
        if (flight_count[lane] == DEPTH) begin
          overflows++;
        end else begin
          flight_read[lane][flight_count[lane]] = cycle - 1;
          flight_entry[lane][flight_count[lane]] = last_read_addr_w[lane];
          flight_writes[lane][flight_count[lane]] = last_read_write[lane];
          flight_count[lane]++;
        end
      end
    end

    // WRITES OF THIS CYCLE
    for (int lane = 0; lane < 2; lane++) begin
      if (last_round_valid[lane]) begin
        if (flight_count[lane] == 0) begin
          overflows++;
        end else begin
          if (write_flag[lane] && write_addr[lane] < ENTRIES) begin
            writer[write_addr[lane]] = lane == 0 ? LANE_0 : LANE_1;
            written[write_addr[lane]] = cycle;
            produced[write_addr[lane]] = flight_read[lane][0];
            value[write_addr[lane]] = result[lane];
          end
          for (int slot = 1; slot < flight_count[lane]; slot++) begin
            flight_read[lane][slot - 1] = flight_read[lane][slot];
            flight_entry[lane][slot - 1] = flight_entry[lane][slot];
            flight_writes[lane][slot - 1] = flight_writes[lane][slot];
          end
          flight_count[lane]--;
        end
      end
    end
    if (rsqrt_write && rsqrt_addr < ENTRIES) begin
      writer[rsqrt_addr] = OTHER;
      written[rsqrt_addr] = cycle;
    end
    if (load_write) begin
      for (int half = 0; half < 2; half++) begin
        if ({load_addr, 1'(half)} < ENTRIES) begin
          writer[{load_addr, 1'(half)}] = OTHER;
          written[{load_addr, 1'(half)}] = cycle;
        end
      end
    end

    last_round_valid = round_valid;
    last_read_one = read_one;
    last_read_write = read_write;
    last_read_addr_a = read_addr_a;
    last_read_addr_b = read_addr_b;
    last_read_addr_w = read_addr_w;
  end

  // SUMMARY
  final begin
    $display("MSUB reads %0d dependent %0d checked %0d mismatches %0d hazards %0d overflows %0d", reads, dependent,
             checked, mismatches, hazards, overflows);
    for (int distance = 0; distance <= NEAR; distance++) begin
      if (near[distance][0][0] + near[distance][0][1] + near[distance][1][0] + near[distance][1][1] > 0) begin
        $display("MSUB distance %0d reads %0d %0d %0d %0d", distance, near[distance][0][0], near[distance][0][1],
                 near[distance][1][0], near[distance][1][1]);
      end
    end
    if (dependent > 0) begin
      $display("MSUB shortest %0d, %s", shortest, shortest_where);
    end
  end

endmodule
