`timescale 1ns / 1ps

module fogbow_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CTRL           = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0008;
  localparam logic [15:0] ADDR_EVENTS         = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE     = 16'h0010;
  localparam logic [15:0] ADDR_BURSTS         = 16'h0014;
  localparam logic [15:0] ADDR_DIAG_LOAD      = 16'h0018;
  localparam logic [15:0] ADDR_SHORT_FRAMES   = 16'h001C;
  localparam logic [15:0] ADDR_DROPPED_FRAMES = 16'h0020;
  localparam logic [15:0] ADDR_SOLVE_INFO     = 16'h0024;
  localparam logic [15:0] ADDR_TAPS           = 16'h0100;
  localparam logic [15:0] ADDR_PREAMBLE       = 16'h1000;
  localparam logic [15:0] ADDR_BANK           = 16'h2000;
  localparam logic [15:0] ADDR_CAPTURE        = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h4642_4951;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_CAPTURING   = 1;
  localparam int STATUS_CORRELATING = 2;
  localparam int STATUS_SOLVING     = 3;
  localparam int STATUS_ACTIVE_BANK = 4;
  localparam int STATUS_GRANTED     = 5;

  localparam int EVENT_WINDOW_DONE   = 0;
  localparam int EVENT_SOLVE_DONE    = 1;
  localparam int EVENT_SOLVE_FAIL    = 2;
  localparam int EVENT_SHORT_FRAME   = 3;
  localparam int EVENT_DROPPED_FRAME = 4;
  localparam int EVENT_SATURATED     = 5;
  localparam int EVENT_COUNT         = 6;

  localparam logic [31:0] EVENT_FIELDS = 32'h0000_003F;

  // Defined fields of STATUS, ACTIVE_BANK left out because its reset value is free.
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_FF2F;

  // BENCH LIMITS
  localparam int MAX_STORED    = 8;
  localparam int MAX_WINDOWS   = 64;         // windows a case may send
  localparam int SLOTS         = 2;
  localparam int SLOT_LINES    = MAX_STORED * 256;
  localparam int LIST_SIZE     = 128;
  localparam int BUS_WAIT_MAX  = 64;         // hclk cycles of wait states before a hang is declared
  localparam int WINDOW_MAX    = 43_500;
  localparam int SOLVE_MAX     = 2_500;
  localparam int SOLVE_LENGTH  = 1_551;      // fixed schedule of a loaded solve, counted from solve_start
  localparam int SWEEP_MIN     = 32_768;     // shortest sweep of any lane count from 8 to 16
  localparam int FLOOD_FRAMES  = 32_000;

  // Unmapped addresses, most one address bit away from a register.
  localparam logic [15:0] UNMAPPED [12] = '{16'h0028, 16'h0044, 16'h0084, 16'h0204, 16'h0404, 16'h0804,
                                             16'h8004, 16'h8000, 16'h0050, 16'h00FC, 16'h1800, 16'h2800};

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  // PORTS
  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic [127:0] smp_xi;
  logic [127:0] smp_xq;
  logic [127:0] smp_yi;
  logic [127:0] smp_yq;
  logic         smp_valid;
  logic         smp_sof;
  logic [575:0] tap_data;
  logic         tap_load;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic         hready;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         hready_hold;                 // another slave's wait state

  assign hready = hreadyout & ~hready_hold;

  fogbow_iqc dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .smp_xi    (smp_xi),
    .smp_xq    (smp_xq),
    .smp_yi    (smp_yi),
    .smp_yq    (smp_yq),
    .smp_valid (smp_valid),
    .smp_sof   (smp_sof),
    .tap_data  (tap_data),
    .tap_load  (tap_load),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // Both clocks change in one statement group, so that no flip-flop on either
  // clock sees the other's edge a delta cycle late.
  real period_ns;

  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      hclk = 1'b1;
      #(period_ns / 2.0);
      clk  = 1'b0;
      #(period_ns / 2.0);
      clk  = 1'b1;
      hclk = 1'b0;
      #(period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  // CYCLE COUNT AND WATCHDOG
  longint cycle;
  longint watchdog_cycles;
  string  test_name;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
  end

  // VERDICT
  int errors;
  bit finished;                             // $finish lets the current time step run on

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) finish_bench();
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // VECTORS
  // Each entry is four bits wider than its data and is preset with ones there,
  // so that a short or missing file shows as an entry still holding the preset.
  string        cases_root;
  string        case_name [SLOTS];
  logic [35:0]  params          [SLOTS * 8];
  logic [67:0]  preamble        [SLOTS * 256];
  logic [515:0] beats           [SLOTS * SLOT_LINES];
  logic [67:0]  bank_expected   [SLOTS * 63];
  logic [15:0]  taps_expected   [SLOTS * 48];
  logic [35:0]  corr_expected   [SLOTS * 126];
  logic [7:0]   saturated_expected [SLOTS * MAX_WINDOWS];

  // Held in variables rather than constants, so that the simulator keeps
  // loops over them as loops instead of unrolling them at every call.
  int bank_words;
  int tap_count;

  function automatic logic [31:0] param(input int slot, input int index);
    return params[slot * 8 + index][31:0];
  endfunction

  function automatic int stored_windows(input int slot);
    return int'(param(slot, 7));
  endfunction

  // Result sets of the model's window whose add clamps a correlation
  function automatic int clamping_sets(input int slot, input int window);
    return int'(saturated_expected[slot * MAX_WINDOWS + window][3:0]);
  endfunction

  function automatic bit window_saturates(input int slot, input int window);
    return clamping_sets(slot, window) != 0;
  endfunction

  function automatic logic [63:0] expected_word(input int slot, input int word);
    return bank_expected[slot * 63 + word][63:0];
  endfunction

  function automatic logic [63:0] single_window_word(input int slot, input int word);
    return {corr_expected[slot * 126 + 2 * word + 1][31:0], corr_expected[slot * 126 + 2 * word][31:0]};
  endfunction

  function automatic logic [11:0] expected_tap(input int slot, input int tap);
    return taps_expected[slot * 48 + tap][11:0];
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    int    stored;
    int    windows;
    int    clamping;

    folder = {cases_root, "/", name, "/"};
    case_name[slot] = name;

    for (int i = 0; i < 8; i++) params[slot * 8 + i] = '1;
    for (int i = 0; i < 256; i++) preamble[slot * 256 + i] = '1;
    for (int i = 0; i < SLOT_LINES; i++) beats[slot * SLOT_LINES + i] = '1;
    for (int i = 0; i < bank_words; i++) bank_expected[slot * 63 + i] = '1;
    for (int i = 0; i < tap_count; i++) taps_expected[slot * 48 + i] = '1;
    for (int i = 0; i < 126; i++) corr_expected[slot * 126 + i] = '1;
    for (int i = 0; i < MAX_WINDOWS; i++) saturated_expected[slot * MAX_WINDOWS + i] = '1;

    $readmemh({folder, "params.hex"}, params, slot * 8, slot * 8 + 7);
    for (int i = 0; i < 8; i++)
      if (params[slot * 8 + i][35:32] != 4'h0) begin
        fail($sformatf("%sparams.hex is missing or short", folder));
        finish_bench();
        return;
      end

    stored = stored_windows(slot);
    if (stored < 1 || stored > MAX_STORED) begin
      fail($sformatf("%sparams.hex gives %0d stored windows, the bench holds 1 to %0d", folder, stored, MAX_STORED));
      finish_bench();
      return;
    end
    windows = int'(param(slot, 0));
    if (windows < 1 || windows > MAX_WINDOWS) begin
      fail($sformatf("%sparams.hex gives %0d windows, the bench holds 1 to %0d", folder, windows, MAX_WINDOWS));
      finish_bench();
      return;
    end

    $readmemh({folder, "preamble.hex"}, preamble, slot * 256, slot * 256 + 255);
    $readmemh({folder, "beats.hex"}, beats, slot * SLOT_LINES, slot * SLOT_LINES + stored * 256 - 1);
    $readmemh({folder, "bank.hex"}, bank_expected, slot * 63, slot * 63 + 62);
    $readmemh({folder, "taps.hex"}, taps_expected, slot * 48, slot * 48 + 47);
    $readmemh({folder, "corr.hex"}, corr_expected, slot * 126, slot * 126 + 125);
    $readmemh({folder, "saturated.hex"}, saturated_expected, slot * MAX_WINDOWS, slot * MAX_WINDOWS + windows - 1);

    for (int i = 0; i < 256; i++)
      if (preamble[slot * 256 + i][67:64] != 4'h0) begin
        fail($sformatf("%spreamble.hex is missing or short", folder));
        finish_bench();
        return;
      end
    for (int i = 0; i < stored * 256; i++)
      if (beats[slot * SLOT_LINES + i][515:512] != 4'h0) begin
        fail($sformatf("%sbeats.hex is missing or short", folder));
        finish_bench();
        return;
      end
    for (int i = 0; i < bank_words; i++)
      if (bank_expected[slot * 63 + i][67:64] != 4'h0) begin
        fail($sformatf("%sbank.hex is missing or short", folder));
        finish_bench();
        return;
      end
    for (int i = 0; i < tap_count; i++)
      if (taps_expected[slot * 48 + i][15:12] != 4'h0) begin
        fail($sformatf("%staps.hex is missing or short", folder));
        finish_bench();
        return;
      end
    for (int i = 0; i < 126; i++)
      if (corr_expected[slot * 126 + i][35:32] != 4'h0) begin
        fail($sformatf("%scorr.hex is missing or short", folder));
        finish_bench();
        return;
      end
    clamping = 0;
    for (int i = 0; i < windows; i++)
      if (saturated_expected[slot * MAX_WINDOWS + i][7:4] != 4'h0) begin
        fail($sformatf("%ssaturated.hex is missing or short, or holds more than one hex digit a line", folder));
        finish_bench();
        return;
      end else begin
        clamping += int'(window_saturates(slot, i));
      end

    $display("CASE %s: windows %0d, bursts %0d, diagonal load %0d, outcome %0d, column %0d, exponent %0d, solves %0d, stored %0d, clamping %0d",
             name, param(slot, 0), param(slot, 1), param(slot, 2), param(slot, 3), param(slot, 4),
             $signed(param(slot, 5)[4:0]), param(slot, 6), stored, clamping);
  endtask

  // BUS MASTER
  // Transfers are queued in a list and run back to back with the address phase
  // of one overlapping the data phase of the one before. Stimulus is driven and
  // outputs are sampled at the falling clk edge that follows each rising hclk edge.
  logic        list_select  [LIST_SIZE];
  logic [1:0]  list_trans   [LIST_SIZE];
  logic        list_write   [LIST_SIZE];
  logic [15:0] list_address [LIST_SIZE];
  logic [2:0]  list_size    [LIST_SIZE];
  logic [31:0] list_wdata   [LIST_SIZE];
  logic [31:0] list_rdata   [LIST_SIZE];
  int          list_resp    [LIST_SIZE];
  longint      list_taken   [LIST_SIZE];
  int          list_hold    [LIST_SIZE];    // wait states of another slave after an unselected transfer
  int          list_count;
  bit          bus_trace;                   // +bus_trace prints every transfer

  task automatic hclk_mid();
    do @(negedge clk); while (hclk !== 1'b1);
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
  endtask

  // Wait states of an OKAY transfer away from any reset.
  longint bus_quiet_from;                   // transfers taken earlier are exempt

  task automatic check_waits(input logic [15:0] address, input int waits);
    bit register_space;
    bit window_space;
    register_space = address < ADDR_SOLVE_INFO + 4 || (address >= ADDR_TAPS && address < ADDR_TAPS + 16'h00C0);
    window_space   = (address >= ADDR_PREAMBLE && address < ADDR_PREAMBLE + 16'h0800) ||
                     (address >= ADDR_BANK && address < ADDR_BANK + 16'h0800) || address >= ADDR_CAPTURE && address < 16'h8000;
    if (register_space && (waits < 2 || waits > 3))
      fail($sformatf("register access to %h took %0d wait states, expected 2 or 3", address, waits));
    if (window_space && (waits < 3 || waits > 5))
      fail($sformatf("window access to %h took %0d wait states, expected 3 to 5", address, waits));
  endtask

  // BUSY covers capture, sweep and solve, and GRANTED never meets BUSY.
  task automatic check_status_fields(input logic [31:0] status);
    if ((status[STATUS_CAPTURING] || status[STATUS_CORRELATING] || status[STATUS_SOLVING]) && !status[STATUS_BUSY])
      fail($sformatf("STATUS reads %h, a unit at work without BUSY", status));
    if (status[STATUS_GRANTED] && status[STATUS_BUSY])
      fail($sformatf("STATUS reads %h, GRANTED while BUSY", status));
  endtask

  task automatic list_clear();
    list_count = 0;
  endtask

  task automatic list_add(input bit write, input logic [15:0] address, input logic [31:0] wdata = 32'h0,
                          input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10, input bit select = 1'b1,
                          input int hold = 0);
    if (list_count >= LIST_SIZE) begin
      fail("transfer list overflow");
      finish_bench();
    end
    list_select[list_count]  = select;
    list_trans[list_count]   = trans;
    list_write[list_count]   = write;
    list_address[list_count] = address;
    list_size[list_count]    = size;
    list_wdata[list_count]   = wdata;
    list_rdata[list_count]   = 32'h0;
    list_resp[list_count]    = RESP_ABORTED;
    list_taken[list_count]   = -1;
    list_hold[list_count]    = hold;
    list_count++;
  endtask

  // With now set, the first address phase is driven at once, from wherever
  // between hclk edges the caller stands.
  task automatic bus_serve(input bit now);
    int next;
    int address_slot;
    int data_slot;
    bit error_first;
    int waits;
    bit handover;                           // the last data phase of the caller may still be on the bus
    int hold_left;
    bit bus_ready;

    next         = 0;
    hold_left    = 0;
    address_slot = -1;
    data_slot    = -1;
    error_first  = 1'b0;
    waits        = 0;

    while (next < list_count || address_slot >= 0 || data_slot >= 0) begin
      handover = now;
      if (now) now = 1'b0;
      else hclk_mid();

      // another slave's data phase
      if (hold_left > 0) begin
        hready_hold = 1'b1;
        hold_left--;
      end else begin
        hready_hold = 1'b0;
      end
      bus_ready = hreadyout && !hready_hold;

      // A master in reset drives IDLE, and every unfinished transfer is lost.
      // The write data of a data phase in progress is held, so that the access
      // that the clk side may still complete carries known data.
      if (!hresetn) begin
        if (data_slot >= 0) hwdata = list_wdata[data_slot];
        else if (address_slot >= 0 && bus_ready) hwdata = list_wdata[address_slot];
        hready_hold = 1'b0;
        bus_idle();
        return;
      end

      // address phase
      if (address_slot < 0 && next < list_count) begin
        address_slot = next;
        next++;
        hsel   = list_select[address_slot];
        haddr  = list_address[address_slot];
        htrans = list_trans[address_slot];
        hwrite = list_write[address_slot];
        hsize  = list_size[address_slot];
      end else if (address_slot < 0) begin
        bus_idle();
      end

      // data phase
      if (data_slot >= 0) begin
        hwdata = list_wdata[data_slot];
        if (!hreadyout) begin
          if (hresp) begin
            if (error_first) fail($sformatf("ERROR response to %h lasts over two cycles", list_address[data_slot]));
            error_first = 1'b1;
          end else if (error_first) begin
            fail($sformatf("first ERROR cycle for %h is not followed by the second", list_address[data_slot]));
          end
          waits++;
          if (waits > BUS_WAIT_MAX) begin
            fail($sformatf("bus hang: transfer to %h waits over %0d hclk cycles", list_address[data_slot], BUS_WAIT_MAX));
            bus_idle();
            return;
          end
        end else begin
          if (hresp && !error_first) fail($sformatf("one-cycle ERROR response to %h", list_address[data_slot]));
          if (!hresp && error_first) fail($sformatf("first ERROR cycle for %h ends with OKAY", list_address[data_slot]));
          list_resp[data_slot]  = hresp ? RESP_ERROR : RESP_OKAY;
          list_rdata[data_slot] = hrdata;
          if (!hresp && !list_write[data_slot] && list_address[data_slot][15:2] == ADDR_STATUS[15:2])
            check_status_fields(hrdata);
          if (bus_trace)
            $display("BUS cycle %0d: %s %h %h %s, taken at %0d, %0d waits", cycle, list_write[data_slot] ? "write" : "read ",
                     list_address[data_slot], list_write[data_slot] ? list_wdata[data_slot] : hrdata,
                     resp_name(list_resp[data_slot]), list_taken[data_slot], waits);
          if (!hresp && list_taken[data_slot] >= bus_quiet_from) check_waits(list_address[data_slot], waits);
          data_slot   = -1;
          error_first = 1'b0;
          waits       = 0;
        end
      end else begin
        hwdata = $urandom;
        if (!handover && (!hreadyout || hresp)) fail("the slave does not give a zero-wait OKAY outside a transfer");
      end

      // hand-over at the coming edge
      if (bus_ready && address_slot >= 0) begin
        list_taken[address_slot] = cycle + (hclk ? 2 : 1);
        if (list_select[address_slot] && list_trans[address_slot][1]) data_slot = address_slot;
        else list_resp[address_slot] = RESP_OKAY;
        if (!list_select[address_slot]) hold_left = list_hold[address_slot];
        address_slot = -1;
      end
    end

    hready_hold = 1'b0;
    bus_idle();
  endtask

  // One process runs every list, which keeps the generated simulator small.
  bit bus_pending;
  bit bus_now;

  initial begin
    bus_pending = 1'b0;
    forever begin
      wait (bus_pending);
      bus_serve(bus_now);
      bus_pending = 1'b0;
    end
  end

  task automatic bus_run(input bit now = 1'b0);
    bus_now     = now;
    bus_pending = 1'b1;
    wait (!bus_pending);
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "no response";
    endcase
  endfunction

  task automatic bus_read(input logic [15:0] address, output logic [31:0] value);
    list_clear();
    list_add(1'b0, address);
    bus_run();
    if (list_resp[0] != RESP_OKAY) fail($sformatf("read of %h ended with %s", address, resp_name(list_resp[0])));
    value = list_rdata[0];
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] value);
    list_clear();
    list_add(1'b1, address, value);
    bus_run();
    if (list_resp[0] != RESP_OKAY) fail($sformatf("write of %h to %h ended with %s", value, address, resp_name(list_resp[0])));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] value;
    bus_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: %h reads %h under mask %h, expected %h", what, address, value & mask, mask, want & mask));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input string what, input logic [2:0] size = 3'd2);
    list_clear();
    list_add(write, address, $urandom, size);
    bus_run();
    if (list_resp[0] != RESP_ERROR)
      fail($sformatf("%s: %s of %h with hsize %0d ended with %s, expected ERROR", what, write ? "write" : "read",
                     address, size, resp_name(list_resp[0])));
  endtask

  task automatic run_expecting_okay(input string what);
    bus_run();
    for (int i = 0; i < list_count; i++)
      if (list_resp[i] != RESP_OKAY)
        fail($sformatf("%s: %s of %h ended with %s", what, list_write[i] ? "write" : "read", list_address[i],
                       resp_name(list_resp[i])));
  endtask

  // GAPS AND CHECKED LISTS
  localparam int GAP_IDLE  = 0;
  localparam int GAP_OTHER = 1;
  localparam int GAP_WAITS = 2;

  task automatic add_gap(input int kind, input int length);
    case (kind)
      GAP_IDLE:  repeat (length) list_add(1'b0, ADDR_ID, 32'h0, 3'd2, 2'b00);
      GAP_OTHER: repeat (length) list_add(1'b1, ADDR_CTRL, 32'h1, 3'd2, 2'b10, 1'b0);
      default:   if (length > 0) list_add(1'b1, ADDR_CTRL, 32'h1, 3'd2, 2'b10, 1'b0, length);
    endcase
  endtask

  function automatic string gap_name(input int kind, input int length);
    case (kind)
      GAP_IDLE:  return $sformatf("%0d IDLE cycles", length);
      GAP_OTHER: return $sformatf("%0d transfers to another slave", length);
      default:   return $sformatf("another slave with %0d wait states", length);
    endcase
  endfunction

  // Expected read data of each list entry, and whether to compare it.
  logic [31:0] list_want    [LIST_SIZE];
  logic [31:0] list_mask    [LIST_SIZE];
  bit          list_checked [LIST_SIZE];

  task automatic add_checked_read(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
    list_want[list_count]    = want;
    list_mask[list_count]    = mask;
    list_checked[list_count] = 1'b1;
    list_add(1'b0, address);
  endtask

  task automatic add_unchecked(input bit write, input logic [15:0] address, input logic [31:0] wdata = 32'h0);
    list_checked[list_count] = 1'b0;
    list_add(write, address, wdata);
  endtask

  task automatic add_checked_gap(input int kind, input int length);
    int first;
    first = list_count;
    add_gap(kind, length);
    for (int i = first; i < list_count; i++) list_checked[i] = 1'b0;
  endtask

  task automatic run_checked(input string what);
    run_expecting_okay(what);
    for (int i = 0; i < list_count; i++)
      if (list_checked[i] && (list_rdata[i] & list_mask[i]) !== (list_want[i] & list_mask[i]))
        fail($sformatf("%s: read of %h (transfer %0d) gives %h, expected %h under mask %h", what, list_address[i], i,
                       list_rdata[i], list_want[i], list_mask[i]));
  endtask

  // Window words read one at a time, then again back to back and with register
  // accesses or gaps between them. Consecutive words differ where the window
  // holds data, so a reply taken from the access before would show.
  logic [15:0] mixed_address [24];
  logic [31:0] mixed_value   [24];

  task automatic reread_mixed(input int count, input string what);
    logic [31:0] diag;
    diag = 32'h0;
    for (int i = 0; i < count; i++) begin
      bus_read(mixed_address[i], mixed_value[i]);
      wait_cycles(6);
    end
    bus_write(ADDR_DIAG_LOAD, diag);

    for (int between = 0; between < 7; between++) begin
      list_clear();
      for (int i = 0; i < count; i++) begin
        add_checked_read(mixed_address[i], mixed_value[i]);
        case (between)
          0: ;
          1: begin
            diag = 32'(16'(i * 16'h0F0F + 16'h1234));
            add_unchecked(1'b1, ADDR_DIAG_LOAD, diag);
          end
          2: add_checked_read(ADDR_DIAG_LOAD, diag);
          3: add_checked_read(ADDR_ID, ID_VALUE);
          4: add_checked_gap(GAP_IDLE, 1 + i % 3);
          5: add_checked_gap(GAP_OTHER, 1 + i % 3);
          default: add_checked_gap(GAP_WAITS, i % 4);
        endcase
      end
      run_checked($sformatf("%s, pattern %0d", what, between));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    bus_read(ADDR_STATUS, status);
  endtask

  // Polls STATUS until the masked bits equal want.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int limit, input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      read_status(status);
      if ((status & mask) == want) return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS still %h after %0d cycles, waiting for %h under mask %h", what, status, limit, want, mask));
        return;
      end
      wait_cycles(8);
    end
  endtask

  task automatic wait_granted(input string what);
    wait_status(32'h1 << STATUS_GRANTED | 32'h1 << STATUS_BUSY, 32'h1 << STATUS_GRANTED, 100_000, what);
  endtask

  task automatic wait_correlator_idle(input string what);
    wait_status(32'h1 << STATUS_CAPTURING | 32'h1 << STATUS_CORRELATING, 32'h0, 60_000, what);
  endtask

  // SAMPLE BUS
  logic [511:0] frame [256];                // beats of the frame to send
  longint       last_beat_cycle;            // edge that samples beat 255
  bit           driver_busy;

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  task automatic frame_from_case(input int slot, input int window);
    int base;
    base = slot * SLOT_LINES + (window % stored_windows(slot)) * 256;
    for (int beat = 0; beat < 256; beat++) frame[beat] = beats[base + beat][511:0];
  endtask

  task automatic frame_random();
    for (int beat = 0; beat < 256; beat++) frame[beat] = random_beat();
  endtask

  task automatic drive_beat(input logic [511:0] data, input bit valid, input bit start);
    {smp_yq, smp_yi, smp_xq, smp_xi} = data;
    smp_valid = valid;
    smp_sof   = start;
  endtask

  task automatic sample_idle();
    smp_valid = 1'b0;
    smp_sof   = 1'b0;
  endtask

  // Sends beats 0 to count - 1 of frame, and with gaps set puts random idle
  // cycles between them that carry random data and random frame starts.
  task automatic send_frame(input int count, input bit gaps = 1'b0);
    driver_busy = 1'b1;
    for (int beat = 0; beat < count; beat++) begin
      while (gaps && $urandom_range(3, 0) == 0) begin
        @(negedge clk);
        drive_beat(random_beat(), 1'b0, 1'($urandom));
      end
      @(negedge clk);
      drive_beat(frame[beat], 1'b1, beat == 0);
      if (beat == 255) last_beat_cycle = cycle + 1;
    end
    @(negedge clk);
    sample_idle();
    driver_busy = 1'b0;
  endtask

  // Valid beats of random data with no frame start.
  task automatic send_loose_beats(input int count);
    driver_busy = 1'b1;
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      drive_beat(random_beat(), 1'b1, 1'b0);
    end
    @(negedge clk);
    sample_idle();
    driver_busy = 1'b0;
  endtask

  // A frame start on every cycle, each a new frame.
  task automatic flood_frames(input int count);
    driver_busy = 1'b1;
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      drive_beat(random_beat(), 1'b1, 1'b1);
    end
    @(negedge clk);
    sample_idle();
    driver_busy = 1'b0;
  endtask

  // The driver is claimed before its thread is forked, so that a wait that
  // follows at once cannot miss it.
  task automatic wait_driver();
    while (driver_busy) @(negedge clk);
  endtask

  // RESETS
  longint rst_fall_cycle;                   // cycle count at the falling clk edge that lowers rst_n
  longint rst_rise_cycle;
  bit     rst_pulse_busy;

  task automatic pulse_rst_n(input int length);
    rst_pulse_busy = 1'b1;
    bus_quiet_from = 64'h3FFF_FFFF_FFFF_FFFF;
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    wait_cycles(length);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    rst_pulse_busy = 1'b0;
    bus_quiet_from = cycle + 40;
  endtask

  bit hresetn_pulse_busy;

  task automatic pulse_hresetn(input int length);
    hresetn_pulse_busy = 1'b1;
    bus_quiet_from = 64'h3FFF_FFFF_FFFF_FFFF;
    hclk_mid();
    hresetn = 1'b0;
    repeat (length) hclk_mid();
    hresetn = 1'b1;
    hresetn_pulse_busy = 1'b0;
    bus_quiet_from = cycle + 40;
  endtask

  // AHB-Lite lets hresetn fall at any time, so this pulse starts at the next clk
  // edge, whichever half of hclk it falls in. It still ends on hclk.
  task automatic pulse_hresetn_at_clk(input int length);
    hresetn_pulse_busy = 1'b1;
    bus_quiet_from = 64'h3FFF_FFFF_FFFF_FFFF;
    @(negedge clk);
    hresetn = 1'b0;
    repeat (length) hclk_mid();
    hresetn = 1'b1;
    hresetn_pulse_busy = 1'b0;
    bus_quiet_from = cycle + 40;
  endtask

  task automatic wait_hresetn_pulse();
    while (hresetn_pulse_busy) @(negedge clk);
  endtask

  // Marks a reset pulse as coming before the thread that gives it is forked.
  task automatic expect_rst_pulse();
    rst_pulse_busy = 1'b1;
    bus_quiet_from = 64'h3FFF_FFFF_FFFF_FFFF;
    rst_fall_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
  endtask

  task automatic expect_hresetn_pulse();
    hresetn_pulse_busy = 1'b1;
    bus_quiet_from = 64'h3FFF_FFFF_FFFF_FFFF;
  endtask

  // Outcome required of a transfer taken at the given edge after rst_n rose,
  // or -1 where either is allowed. ERROR while the clk domain is surely in reset, OKAY once the news has surely
  // crossed to hclk. The bench moves rst_n half a cycle after a clk edge, and the
  // clk domain leaves reset 4 or 5 cycles after the rise, so never before the
  // fifth edge.
  function automatic int after_reset_rule(input longint taken);
    if (taken - rst_rise_cycle <= 4) return RESP_ERROR;
    if (taken - rst_rise_cycle >= 7) return RESP_OKAY;
    return -1;
  endfunction

  // Reads ID back to back from now on until one read gives OKAY, holding each to
  // the outcome that its distance from the rise of rst_n allows.
  task automatic first_transfers_after_rst_n(input string what, input bit now = 1'b1);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int rule;
      list_clear();
      list_add(1'b0, ADDR_ID);
      bus_run(now && attempt == 0);
      rule = after_reset_rule(list_taken[0]);
      if (bus_trace) $display("BUS read taken %0d cycles after rst_n rose: %s", list_taken[0] - rst_rise_cycle, resp_name(list_resp[0]));
      if (rule >= 0 && list_resp[0] != rule)
        fail($sformatf("%s: read taken %0d cycles after rst_n rose ended with %s, expected %s", what,
                       list_taken[0] - rst_rise_cycle, resp_name(list_resp[0]), resp_name(rule)));
      if (list_resp[0] == RESP_OKAY) begin
        check(list_rdata[0] == ID_VALUE, $sformatf("%s: ID reads %h", what, list_rdata[0]));
        return;
      end
    end
    fail($sformatf("%s: no OKAY in 16 reads after rst_n rose", what));
  endtask

  task automatic power_up();
    rst_n       = 1'b0;
    hresetn     = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 16'h0;
    hready_hold = 1'b0;
    hwdata      = 32'h0;
    haddr       = 16'h0;
    bus_idle();
    drive_beat(512'h0, 1'b0, 1'b0);

    // both resets at their minimum length
    wait_cycles(8);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    rst_rise_cycle = cycle;
    bus_quiet_from = cycle + 40;
    wait_cycles(8);
    monitors_on = 1'b1;
  endtask

  // MONITORS
  bit           monitors_on;
  bit           irq_last;
  int           irq_rises;
  int           irq_falls;
  longint       irq_rise_cycles [64];
  bit           tap_load_last;
  int           tap_loads;
  longint       tap_load_cycle;
  logic [575:0] taps_loaded;
  bit           hold_taps;                  // tap_data must not change
  logic [575:0] taps_held;

  always @(negedge clk) begin
    if (monitors_on) begin
      if (irq && !irq_last) begin
        if (irq_rises < 64) irq_rise_cycles[irq_rises] = cycle;
        irq_rises++;
      end
      if (!irq && irq_last) irq_falls++;
      if (tap_load) begin
        if (tap_load_last) fail("tap_load is high for more than one cycle");
        tap_loads++;
        tap_load_cycle = cycle;
        taps_loaded    = tap_data;
      end
      if (hold_taps && tap_data !== taps_held) begin
        fail("tap_data changes outside a solve");
        hold_taps = 1'b0;
      end
    end
    irq_last      = irq;
    tap_load_last = tap_load;
  end

  task automatic hold_tap_data();
    taps_held = tap_data;
    hold_taps = 1'b1;
  endtask

  // PORT RULES IN EVERY CYCLE
  // The rules below watch the ports alone. Inputs are taken at each rising
  // edge and outputs at the falling clk edge after it, where the bench also
  // drives, so each rule reads only what no other process moves at that edge.
  localparam int IRQ_LAG = 4;               // clk cycles from a register change to irq

  // clk domain reset as the ports show it
  int     rst_low_edges;                    // rising clk edges since rst_n fell
  int     rst_high_edges;                   // rising clk edges since rst_n rose
  bit     rst_n_at_edge;

  always @(posedge clk) begin
    rst_n_at_edge = rst_n;
    if (!rst_n) begin
      if (rst_high_edges > 0) rst_low_edges = 0;
      rst_low_edges++;
      rst_high_edges = 0;
    end else if (rst_high_edges < 1_000_000) begin
      rst_high_edges++;
    end
  end

  // Every clk register holds its reset value from the third edge after rst_n
  // falls until the domain leaves reset, four or five edges after the rise.
  function automatic bit clk_reset_held();
    return rst_low_edges >= 3 && (!rst_n_at_edge || rst_high_edges <= 3);
  endfunction

  function automatic bit clk_reset_unsure();
    return (!rst_n_at_edge && rst_low_edges < 3) || (rst_low_edges >= 3 && rst_n_at_edge && rst_high_edges <= 5);
  endfunction

  // Windows whose beat 255 the sample bus carried, oldest first. A solve ends no
  // sooner than the shortest sweep and the fixed solve after such a beat.
  longint window_ends [16];
  int     window_end_count;
  int     frame_beats;
  bit     solve_must_fail;                  // the solve under way is expected to stop

  always @(posedge clk) begin
    if (smp_valid && smp_sof) begin
      frame_beats = 1;
    end else if (smp_valid && frame_beats > 0) begin
      frame_beats++;
    end
    if (smp_valid && frame_beats == 256) begin
      if (window_end_count < 16) window_end_count++;
      else for (int i = 0; i < 15; i++) window_ends[i] = window_ends[i + 1];
      window_ends[window_end_count - 1] = cycle + 1;
      frame_beats = 0;
    end
  end

  // Tap bus as last seen
  logic [575:0] taps_seen;
  longint       taps_moved_cycle;           // last change of tap_data
  longint       taps_moved_first;           // first change since the last load, or -1

  // Register contents as the bench's own transfers leave them
  logic [5:0]  model_enable;
  bit          model_enable_known;
  logic        model_ctrl;
  bit          model_ctrl_known;
  logic [7:0]  model_bursts;
  bit          model_bursts_known;
  logic [15:0] model_diag;
  bit          model_diag_known;
  logic [5:0]  model_events;
  logic [5:0]  model_events_known;
  longint      model_events_since [EVENT_COUNT];
  bit          engine_quiet;                // disabled and idle, so no event can be set
  longint      engine_quiet_since;
  bit          irq_write_flight;            // a write that moves irq is on its way

  task automatic model_reset();
    model_enable       = 6'h0;
    model_enable_known = 1'b1;
    model_ctrl         = 1'b0;
    model_ctrl_known   = 1'b1;
    model_bursts       = 8'd1;
    model_bursts_known = 1'b1;
    model_diag         = 16'h0;
    model_diag_known   = 1'b1;
    model_events       = 6'h0;
    model_events_known = 6'h3F;
    for (int i = 0; i < EVENT_COUNT; i++) model_events_since[i] = cycle;
    engine_quiet       = 1'b1;
    engine_quiet_since = cycle;
  endtask

  task automatic engine_may_run();
    engine_quiet = 1'b0;
    for (int i = 0; i < EVENT_COUNT; i++)
      if (model_events_known[i] && !model_events[i]) begin
        model_events_known[i] = 1'b0;
        model_events_since[i] = cycle;
      end
  endtask

  task automatic model_unknown(input logic [13:0] word);
    case (word)
      14'h1: begin
        model_ctrl_known = 1'b0;
        engine_may_run();
      end
      14'h3: model_events_known &= ~model_events;
      14'h4: model_enable_known = 1'b0;
      14'h5: model_bursts_known = 1'b0;
      14'h6: model_diag_known = 1'b0;
      default: ;
    endcase
  endtask

  task automatic model_write(input logic [13:0] word, input logic [31:0] data);
    case (word)
      14'h1: begin
        model_ctrl       = data[0];
        model_ctrl_known = 1'b1;
      end
      14'h3:
        for (int i = 0; i < EVENT_COUNT; i++)
          if (data[i]) begin
            model_events[i]       = 1'b0;
            model_events_known[i] = engine_quiet;
            model_events_since[i] = cycle;
          end
      14'h4: begin
        model_enable       = data[5:0];
        model_enable_known = 1'b1;
      end
      14'h5: begin
        model_bursts       = data[7:0];
        model_bursts_known = 1'b1;
      end
      14'h6: begin
        model_diag       = data[15:0];
        model_diag_known = 1'b1;
      end
      default: ;
    endcase
  endtask

  // Data phase of the transfer taken last, as the ports show it
  bit          edge_take;
  logic [15:0] edge_address;
  bit          edge_write;
  logic [2:0]  edge_size;
  logic [31:0] edge_wdata;
  bit          edge_hresetn;
  longint      edge_cycle;
  int          hreset_edges;                // rising hclk edges since hresetn fell

  bit          phase_on;
  logic [15:0] phase_address;
  bit          phase_write;
  logic [2:0]  phase_size;
  logic [31:0] phase_wdata;
  longint      phase_taken;
  int          phase_cycles;
  int          phase_waits;
  bit          phase_error_first;
  bit          phase_reset_hit;             // rst_n or hresetn fell while it was open

  always @(posedge hclk) begin
    edge_take    = hsel && htrans[1] && hready;
    edge_address = haddr;
    edge_write   = hwrite;
    edge_size    = hsize;
    edge_wdata   = hwdata;
    edge_hresetn = hresetn;
    edge_cycle   = cycle + 1;
    if (!hresetn) hreset_edges++;
    else hreset_edges = 0;
  end

  function automatic bit register_space(input logic [15:0] address);
    return address < ADDR_SOLVE_INFO + 4 || (address >= ADDR_TAPS && address < ADDR_TAPS + 16'h00C0);
  endfunction

  function automatic bit window_space(input logic [15:0] address);
    return (address >= ADDR_PREAMBLE && address < ADDR_PREAMBLE + 16'h0800) ||
           (address >= ADDR_BANK && address < ADDR_BANK + 16'h0800) || (address >= ADDR_CAPTURE && address < 16'h8000);
  endfunction

  function automatic int most_waits(input logic [15:0] address);
    if (register_space(address)) return 3;
    if (window_space(address)) return 5;
    return BUS_WAIT_MAX;
  endfunction


  // What every OKAY read shows, whichever test made it.
  task automatic check_read_data(input logic [31:0] data);
    logic [13:0] word;
    string       where;
    word  = phase_address[15:2];
    where = $sformatf("read of %h taken at cycle %0d", phase_address, phase_taken);
    if (phase_reset_hit) return;
    case (phase_address[15:2])
      14'h0: check(data == ID_VALUE, $sformatf("hrdata rule: %s gives %h, ID is %h", where, data, ID_VALUE));
      14'h1: begin
        check(data[31:1] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
        if (model_ctrl_known)
          check(data[0] == model_ctrl, $sformatf("hrdata rule: %s gives %h, ENABLE was written %b", where, data, model_ctrl));
        model_ctrl       = data[0];
        model_ctrl_known = 1'b1;
      end
      14'h2: begin
        check(data[31:16] == '0 && data[7:6] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
        if (model_ctrl_known)
          check(data[STATUS_GRANTED] == (!model_ctrl && !data[STATUS_BUSY]),
                $sformatf("hrdata rule: %s gives STATUS %h with ENABLE %b, GRANTED is ENABLE and BUSY both low", where,
                          data, model_ctrl));
        else if (!data[STATUS_BUSY]) begin
          model_ctrl       = !data[STATUS_GRANTED];
          model_ctrl_known = 1'b1;
        end
        if (data[STATUS_GRANTED]) begin
          model_ctrl       = 1'b0;
          model_ctrl_known = 1'b1;
          if (!engine_quiet) begin
            engine_quiet       = 1'b1;
            engine_quiet_since = cycle;
          end
        end
      end
      14'h3: begin
        check(data[31:6] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
        for (int i = 0; i < EVENT_COUNT; i++) begin
          if (model_events_known[i] && model_events_since[i] < phase_taken)
            check(data[i] == model_events[i], $sformatf("hrdata rule: %s gives EVENTS %h, bit %0d is %b since cycle %0d",
                                                        where, data, i, model_events[i], model_events_since[i]));
          if (data[i] || (engine_quiet && engine_quiet_since < phase_taken)) begin
            if (!model_events_known[i] || model_events[i] != data[i]) model_events_since[i] = cycle;
            model_events[i]       = data[i];
            model_events_known[i] = 1'b1;
          end
        end
      end
      14'h4: begin
        check(data[31:6] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
        if (model_enable_known)
          check(data[5:0] == model_enable, $sformatf("hrdata rule: %s gives %h, IRQ_ENABLE was written %h", where, data, model_enable));
        model_enable       = data[5:0];
        model_enable_known = 1'b1;
      end
      14'h5: begin
        check(data[31:8] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
        if (model_bursts_known)
          check(data[7:0] == model_bursts, $sformatf("hrdata rule: %s gives %h, BURSTS was written %h", where, data, model_bursts));
        model_bursts       = data[7:0];
        model_bursts_known = 1'b1;
      end
      14'h6: begin
        check(data[31:16] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
        if (model_diag_known)
          check(data[15:0] == model_diag, $sformatf("hrdata rule: %s gives %h, DIAG_LOAD was written %h", where, data, model_diag));
        model_diag       = data[15:0];
        model_diag_known = 1'b1;
      end
      14'h7, 14'h8:
        check(data[31:16] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
      14'h9:
        check(data[31:12] == '0 && data[7:5] == '0, $sformatf("hrdata rule: %s gives %h, reserved bits set", where, data));
      default:
        if (phase_address >= ADDR_TAPS && phase_address < ADDR_TAPS + 16'h00C0) begin
          int tap;
          tap = (int'(phase_address) - int'(ADDR_TAPS)) / 4;
          check(data[31:12] == {20{data[11]}}, $sformatf("hrdata rule: %s gives %h, TAPS not sign-extended", where, data));
          if (taps_moved_cycle < phase_taken)
            check(data[11:0] == tap_data[12 * tap +: 12],
                  $sformatf("hrdata rule: %s gives %h, tap %0d on the tap bus is %h", where, data, tap, tap_data[12 * tap +: 12]));
        end else if (!window_space(phase_address)) begin
          check(data == 32'h0, $sformatf("hrdata rule: %s gives %h, an unmapped address reads zero", where, data));
        end
    endcase
  endtask

  task automatic close_phase_okay();
    if (phase_write) begin
      if (!phase_reset_hit) model_write(phase_address[15:2], phase_wdata);
    end else begin
      check_read_data(hrdata);
    end
  endtask

  // Transfer that the slave dropped or that the master gave up under hresetn.
  task automatic drop_phase();
    if (phase_on && phase_write) model_unknown(phase_address[15:2]);
    phase_on = 1'b0;
  endtask

  task automatic bus_rules();
    logic ready;
    logic resp;
    int   allowed;
    ready = hreadyout;
    resp  = hresp;

    // hresetn has acted on the hclk flip-flops
    if (hreset_edges >= 3) begin
      drop_phase();
      irq_write_flight = 1'b0;
      if (!ready || resp)
        fail($sformatf("hresetn rule: hreadyout %b hresp %b while the hclk domain is in reset", ready, resp));
      return;
    end

    if (edge_take) begin
      phase_on          = 1'b1;
      phase_address     = edge_address;
      phase_write       = edge_write;
      phase_size        = edge_size;
      phase_taken       = edge_cycle;
      phase_cycles      = 0;
      phase_waits       = 0;
      phase_error_first = 1'b0;
      phase_reset_hit   = !rst_n_at_edge || clk_reset_unsure() || clk_reset_held();
      if (edge_write && (edge_address[15:2] == 14'h3 || edge_address[15:2] == 14'h4)) irq_write_flight = 1'b1;
      if (edge_write && edge_address[15:2] == 14'h1) engine_may_run();
    end

    if (!phase_on) begin
      if (!ready || resp)
        fail($sformatf("hreadyout rule: hreadyout %b hresp %b with no transfer taken, expected a zero-wait OKAY", ready, resp));
      return;
    end

    phase_cycles++;
    if (phase_cycles == 2) phase_wdata = edge_wdata;
    if (!rst_n_at_edge || clk_reset_unsure() || clk_reset_held()) phase_reset_hit = 1'b1;

    // The master in reset gives the transfer up, and the slave may still end it.
    if (!edge_hresetn) phase_reset_hit = 1'b1;

    // Wait states, then OKAY or the two ERROR cycles.
    if (phase_error_first ? !(ready && resp) : (ready && resp)) begin
      fail($sformatf("hresp rule: transfer to %h taken at cycle %0d shows hreadyout %b hresp %b after %0d wait states%s",
                     phase_address, phase_taken, ready, resp, phase_waits, phase_error_first ? " and a first ERROR cycle" : ""));
      phase_on         = 1'b0;
      irq_write_flight = 1'b0;
      return;
    end

    case ({ready, resp})
      2'b00: begin
        phase_waits++;
        allowed = edge_hresetn && phase_taken >= bus_quiet_from ? most_waits(phase_address) : BUS_WAIT_MAX;
        if (phase_waits > allowed)
          fail($sformatf("hreadyout rule: transfer to %h taken at cycle %0d is in wait state %0d, over the %0d allowed",
                         phase_address, phase_taken, phase_waits, allowed));
      end
      2'b01: phase_error_first = 1'b1;
      2'b11: begin
        phase_on         = 1'b0;
        irq_write_flight = 1'b0;
      end
      default: begin
        if (edge_hresetn) close_phase_okay();
        else if (phase_write) model_unknown(phase_address[15:2]);
        phase_on         = 1'b0;
        irq_write_flight = 1'b0;
      end
    endcase
  endtask

  task automatic tap_rules();
    longint ready_from;
    int     used;

    // A reset cuts every window and solve, and clears the taps.
    if (clk_reset_held() || clk_reset_unsure()) begin
      if (clk_reset_held()) begin
        if (tap_data != '0) fail("tap_data rule: tap_data is not zero after reset");
        window_end_count = 0;
        solve_must_fail  = 1'b0;
      end
      taps_moved_first = -1;
      if (tap_data !== taps_seen) taps_moved_cycle = cycle;
      taps_seen = tap_data;
    end else if (tap_data !== taps_seen) begin
      if (window_end_count == 0 || window_ends[0] > cycle - SWEEP_MIN)
        fail($sformatf("tap_data rule: tap_data changed at cycle %0d, with no window swept for a solve to run", cycle));
      taps_moved_cycle = cycle;
      if (taps_moved_first < 0) taps_moved_first = cycle;
      taps_seen = tap_data;
    end

    if (taps_moved_first >= 0 && cycle - taps_moved_first > SOLVE_LENGTH + 2) begin
      fail($sformatf("tap_data rule: tap_data changed at cycle %0d, outside a solve that ends with tap_load", taps_moved_first));
      taps_moved_first = -1;
    end

    if (tap_load && !clk_reset_unsure()) begin
      if (solve_must_fail) fail("tap_load rule: tap_load high in a solve that must stop");
      ready_from = cycle - SWEEP_MIN - SOLVE_LENGTH + 2;
      used = 0;
      while (used < window_end_count && window_ends[used] <= ready_from) used++;
      if (used == 0)
        fail($sformatf("tap_load rule: tap_load high with no window ended by cycle %0d, so no solve can end here", ready_from));
      for (int i = used; i < window_end_count; i++) window_ends[i - used] = window_ends[i];
      window_end_count -= used;
      taps_moved_first = -1;
    end
  endtask

  // irq from the bench's view of EVENTS and IRQ_ENABLE
  int     irq_expected;                     // 0, 1, or -1 where the bench cannot tell
  longint irq_expected_since;

  task automatic irq_rules();
    logic [5:0] enabled;
    logic [5:0] disabled;
    int         want;
    enabled  = model_enable_known ? model_enable : 6'h3F;
    disabled = model_enable_known ? ~model_enable : 6'h0;
    if (|(enabled & model_events & model_events_known) && model_enable_known) want = 1;
    else if (&(disabled | (model_events_known & ~model_events))) want = 0;
    else want = -1;
    if (irq_write_flight || hreset_edges > 0 || clk_reset_unsure() || !rst_n_at_edge && !clk_reset_held()) want = -1;
    if (want != irq_expected) begin
      irq_expected       = want;
      irq_expected_since = cycle;
    end
    if (hreset_edges >= 3) begin
      if (irq) fail("hresetn rule: irq high while the hclk domain is in reset");
    end else if (irq_expected >= 0 && cycle - irq_expected_since >= IRQ_LAG && irq !== 1'(irq_expected)) begin
      fail($sformatf("irq rule: irq is %b, and EVENTS %b (known bits %b) with IRQ_ENABLE %h give %0d since cycle %0d", irq,
                     model_events, model_events_known, model_enable, irq_expected, irq_expected_since));
      irq_expected_since = cycle;
    end
  endtask

  // hclk outputs come straight from hclk flip-flops
  logic        last_hreadyout;
  logic        last_hresp;
  logic [31:0] last_hrdata;
  logic        last_irq;
  bit          rules_on;

  always @(negedge clk) begin
    if (monitors_on && !finished) begin
      if (!rules_on) begin
        rules_on           = 1'b1;
        model_reset();
        phase_on           = 1'b0;
        irq_write_flight   = 1'b0;
        irq_expected       = -1;
        irq_expected_since = cycle;
        taps_seen          = tap_data;
        taps_moved_cycle   = cycle;
        taps_moved_first   = -1;
        if (tap_data != '0) fail("tap_data rule: tap_data is not zero after reset");
      end else begin
        if (clk_reset_held()) model_reset();
        if (!hclk && {hreadyout, hresp, hrdata, irq} !== {last_hreadyout, last_hresp, last_hrdata, last_irq})
          fail($sformatf("hclk output rule: hreadyout %b hresp %b hrdata %h irq %b changed between hclk edges (were %b %b %h %b)",
                         hreadyout, hresp, hrdata, irq, last_hreadyout, last_hresp, last_hrdata, last_irq));
        if (hclk) bus_rules();
        tap_rules();
        if (tap_load && !clk_reset_held()) begin
          model_events[EVENT_SOLVE_DONE]       = 1'b1;
          model_events_known[EVENT_SOLVE_DONE] = 1'b1;
          model_events_since[EVENT_SOLVE_DONE] = cycle + 2;
        end
        irq_rules();
      end
    end
    last_hreadyout = hreadyout;
    last_hresp     = hresp;
    last_hrdata    = hrdata;
    last_irq       = irq;
  end

  task automatic wait_irq_rises(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (irq_rises < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: irq has risen %0d times, expected %0d", what, irq_rises, count));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_tap_loads(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (tap_loads < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: tap_load has pulsed %0d times, expected %0d", what, tap_loads, count));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Polls EVENTS until SOLVE_DONE or SOLVE_FAIL is set, and returns them.
  task automatic wait_solve_event(input int limit, input string what, output logic [31:0] events);
    longint start;
    start = cycle;
    forever begin
      bus_read(ADDR_EVENTS, events);
      if (events[EVENT_SOLVE_DONE] || events[EVENT_SOLVE_FAIL]) return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: no solve event after %0d cycles", what, limit));
        return;
      end
      wait_cycles(16);
    end
  endtask

  // Waits for the next solve and holds it to the outcome of the case in slot.
  // A failing solve must leave taps_before on the tap bus and in TAPS.
  task automatic check_solve_outcome(input int slot, input logic [575:0] taps_before, input int loads_before,
                                     input string what);
    logic [31:0] events;
    logic [31:0] enables;
    solve_must_fail = param(slot, 3) != 0;
    wait_solve_event(50_000, what, events);
    solve_must_fail = 1'b0;
    if (param(slot, 3) != 0) begin
      check(events[EVENT_SOLVE_FAIL] == 1'b1, $sformatf("%s: EVENTS reads %h, expected SOLVE_FAIL", what, events));
      check(tap_loads == loads_before, $sformatf("%s: tap_load pulsed in a failing solve", what));
      check(tap_data == taps_before, $sformatf("%s: tap_data changed in a failing solve", what));
      expect_read(ADDR_SOLVE_INFO, 32'hF1F, param(slot, 4) << 8 | param(slot, 5), $sformatf("%s: SOLVE_INFO", what));
      check_tap_registers(taps_before, what);
    end else begin
      check(events[EVENT_SOLVE_DONE] && !events[EVENT_SOLVE_FAIL], $sformatf("%s: EVENTS reads %h", what, events));
      wait_tap_loads(loads_before + 1, 1_000, what);
      check_taps(slot, taps_loaded, what);
      check_tap_registers(taps_loaded, what);
      expect_read(ADDR_SOLVE_INFO, 32'h1F, param(slot, 5), $sformatf("%s: SOLVE_INFO exponent", what));
    end
    bus_read(ADDR_IRQ_ENABLE, enables);
    check(irq == |(events[5:0] & enables[5:0]), $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq,
                                                          events[5:0], enables[5:0]));
    bus_write(ADDR_EVENTS, 32'h1 << EVENT_SOLVE_DONE | 32'h1 << EVENT_SOLVE_FAIL);
  endtask

  // Compares irq with the OR of the enabled events, read while nothing sets an event.
  task automatic check_irq(input string what);
    logic [31:0] events;
    logic [31:0] enables;
    bus_read(ADDR_EVENTS, events);
    bus_read(ADDR_IRQ_ENABLE, enables);
    wait_cycles(6);
    check(irq == |(events[5:0] & enables[5:0]),
          $sformatf("%s: irq is %b with EVENTS %h and IRQ_ENABLE %h", what, irq, events[5:0], enables[5:0]));
  endtask

  // CHECKS OF RESULTS
  task automatic check_taps(input int slot, input logic [575:0] taps, input string what);
    int wrong;
    wrong = 0;
    for (int tap = 0; tap < tap_count; tap++)
      if (taps[12 * tap +: 12] !== expected_tap(slot, tap)) begin
        if (wrong < 4)
          fail($sformatf("%s: tap %0d is %h, expected %h", what, tap, taps[12 * tap +: 12], expected_tap(slot, tap)));
        wrong++;
      end
    if (wrong > 4) fail($sformatf("%s: %0d taps wrong in all", what, wrong));
  endtask

  task automatic check_tap_registers(input logic [575:0] taps, input string what);
    int wrong;
    list_clear();
    for (int tap = 0; tap < tap_count; tap++) list_add(1'b0, ADDR_TAPS + 16'(4 * tap));
    run_expecting_okay(what);
    wrong = 0;
    for (int tap = 0; tap < tap_count; tap++)
      if (list_rdata[tap] !== {{20{taps[12 * tap + 11]}}, taps[12 * tap +: 12]}) begin
        if (wrong < 4)
          fail($sformatf("%s: TAPS %0d reads %h, expected %h sign-extended", what, tap, list_rdata[tap], taps[12 * tap +: 12]));
        wrong++;
      end
    if (wrong > 4) fail($sformatf("%s: %0d TAPS registers wrong in all", what, wrong));
  endtask

  function automatic logic [575:0] expected_tap_bus(input int slot);
    logic [575:0] taps;
    for (int tap = 0; tap < tap_count; tap++) taps[12 * tap +: 12] = expected_tap(slot, tap);
    return taps;
  endfunction

  // Reads words 0 to 62 of a bank; with single set, compares them with one window's sums.
  task automatic check_bank(input int slot, input int bank, input bit single, input string what);
    logic [63:0] word;
    logic [63:0] want;
    int          wrong;
    list_clear();
    for (int w = 0; w < bank_words; w++) begin
      list_add(1'b0, ADDR_BANK + 16'(bank * 'h400 + 8 * w));
      list_add(1'b0, ADDR_BANK + 16'(bank * 'h400 + 8 * w + 4));
    end
    run_expecting_okay(what);
    wrong = 0;
    for (int w = 0; w < bank_words; w++) begin
      word = {list_rdata[2 * w + 1], list_rdata[2 * w]};
      want = single ? single_window_word(slot, w) : expected_word(slot, w);
      if (word !== want) begin
        if (wrong < 4)
          fail($sformatf("%s: bank %0d word %0d (correlations %0d and %0d) reads %h, expected %h", what, bank, w,
                         2 * w, 2 * w + 1, word, want));
        wrong++;
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d bank words wrong in all", what, wrong));
  endtask

  function automatic logic [31:0] saturated_sum(input logic [31:0] first, input logic [31:0] second);
    logic signed [32:0] sum;
    sum = $signed({first[31], first}) + $signed({second[31], second});
    if (sum > 33'sh0_7FFF_FFFF) return 32'h7FFF_FFFF;
    if (sum < -33'sh0_8000_0000) return 32'h8000_0000;
    return sum[31:0];
  endfunction

  // A bank whose second window was cut short: every word holds one window's
  // sums or both, and some of each kind are seen.
  task automatic check_bank_cut(input int slot, input int bank, input string what);
    logic [63:0] word;
    logic [63:0] once;
    logic [63:0] twice;
    int          single_words;
    int          double_words;
    list_clear();
    for (int w = 0; w < bank_words; w++) begin
      list_add(1'b0, ADDR_BANK + 16'(bank * 'h400 + 8 * w));
      list_add(1'b0, ADDR_BANK + 16'(bank * 'h400 + 8 * w + 4));
    end
    run_expecting_okay(what);
    single_words = 0;
    double_words = 0;
    for (int w = 0; w < bank_words; w++) begin
      word  = {list_rdata[2 * w + 1], list_rdata[2 * w]};
      once  = single_window_word(slot, w);
      twice = {saturated_sum(once[63:32], once[63:32]), saturated_sum(once[31:0], once[31:0])};
      if (word === once) single_words++;
      else if (word === twice) double_words++;
      else fail($sformatf("%s: word %0d reads %h, expected %h or %h", what, w, word, once, twice));
    end
    check(single_words > 0 && double_words > 0,
          $sformatf("%s: %0d words hold one window and %0d hold two", what, single_words, double_words));
  endtask

  task automatic load_preamble(input int slot);
    for (int part = 0; part < 4; part++) begin
      list_clear();
      for (int word = 64 * part; word < 64 * part + 64; word++) begin
        list_add(1'b1, ADDR_PREAMBLE + 16'(8 * word), preamble[slot * 256 + word][31:0]);
        list_add(1'b1, ADDR_PREAMBLE + 16'(8 * word + 4), preamble[slot * 256 + word][63:32]);
      end
      run_expecting_okay("preamble load");
    end
  endtask

  task automatic check_preamble_words(input int slot, input int count);
    int word;
    for (int i = 0; i < count; i++) begin
      word = (i * 37 + 11) % 256;
      expect_read(ADDR_PREAMBLE + 16'(8 * word), '1, preamble[slot * 256 + word][31:0], "preamble read-back, low half");
      expect_read(ADDR_PREAMBLE + 16'(8 * word + 4), '1, preamble[slot * 256 + word][63:32], "preamble read-back, high half");
    end
  endtask

  // Compares capture words of every rail with frame, all four quarters of each.
  task automatic check_capture_words(input int first, input int last, input int step, input string what);
    logic [127:0] want;
    list_clear();
    for (int rail = 0; rail < 4; rail++)
      for (int word = first; word <= last; word += step)
        for (int quarter = 0; quarter < 4; quarter++)
          list_add(1'b0, ADDR_CAPTURE + 16'('h1000 * rail + 16 * word + 4 * quarter));
    run_expecting_okay(what);
    for (int i = 0; i < list_count; i++) begin
      int rail;
      int word;
      int quarter;
      rail    = (int'(list_address[i]) - 'h4000) / 'h1000;
      word    = ((int'(list_address[i]) - 'h4000) % 'h1000) / 16;
      quarter = ((int'(list_address[i]) - 'h4000) % 16) / 4;
      want    = frame[word][128 * rail +: 128];
      if (list_rdata[i] !== want[32 * quarter +: 32])
        fail($sformatf("%s: capture rail %0d word %0d quarter %0d reads %h, expected %h", what, rail, word, quarter,
                       list_rdata[i], want[32 * quarter +: 32]));
    end
  endtask

  // Every register at its reset value, and the outputs idle.
  task automatic check_reset_values(input string what);
    list_clear();
    list_add(1'b0, ADDR_ID);
    list_add(1'b0, ADDR_CTRL);
    list_add(1'b0, ADDR_STATUS);
    list_add(1'b0, ADDR_EVENTS);
    list_add(1'b0, ADDR_IRQ_ENABLE);
    list_add(1'b0, ADDR_BURSTS);
    list_add(1'b0, ADDR_DIAG_LOAD);
    list_add(1'b0, ADDR_SHORT_FRAMES);
    list_add(1'b0, ADDR_DROPPED_FRAMES);
    list_add(1'b0, ADDR_SOLVE_INFO);
    for (int tap = 0; tap < tap_count; tap++) list_add(1'b0, ADDR_TAPS + 16'(4 * tap));
    run_expecting_okay(what);
    check(list_rdata[0] == ID_VALUE, $sformatf("%s: ID reads %h", what, list_rdata[0]));
    check(list_rdata[1][0] == 1'b0, $sformatf("%s: CTRL reads %h", what, list_rdata[1]));
    check((list_rdata[2] & STATUS_FIELDS) == 32'h1 << STATUS_GRANTED,
          $sformatf("%s: STATUS reads %h, expected only GRANTED", what, list_rdata[2]));
    check(list_rdata[3][5:0] == 6'h0, $sformatf("%s: EVENTS reads %h", what, list_rdata[3]));
    check(list_rdata[4][5:0] == 6'h0, $sformatf("%s: IRQ_ENABLE reads %h", what, list_rdata[4]));
    check(list_rdata[5][7:0] == 8'd1, $sformatf("%s: BURSTS reads %h", what, list_rdata[5]));
    check(list_rdata[6][15:0] == 16'h0, $sformatf("%s: DIAG_LOAD reads %h", what, list_rdata[6]));
    check(list_rdata[7][15:0] == 16'h0, $sformatf("%s: SHORT_FRAMES reads %h", what, list_rdata[7]));
    check(list_rdata[8][15:0] == 16'h0, $sformatf("%s: DROPPED_FRAMES reads %h", what, list_rdata[8]));
    check(list_rdata[9][11:8] == 4'h0 && list_rdata[9][4:0] == 5'h0, $sformatf("%s: SOLVE_INFO reads %h", what, list_rdata[9]));
    for (int tap = 0; tap < tap_count; tap++)
      check(list_rdata[10 + tap] == 32'h0, $sformatf("%s: TAPS %0d reads %h", what, tap, list_rdata[10 + tap]));
    check(irq == 1'b0, $sformatf("%s: irq is high", what));
    check(tap_load == 1'b0, $sformatf("%s: tap_load is high", what));
    check(tap_data == '0, $sformatf("%s: tap_data is not zero", what));
  endtask

  task automatic configure(input int bursts, input int diag_load, input logic [5:0] irq_enable);
    list_clear();
    list_add(1'b1, ADDR_BURSTS, 32'(bursts));
    list_add(1'b1, ADDR_DIAG_LOAD, 32'(diag_load));
    list_add(1'b1, ADDR_IRQ_ENABLE, 32'(irq_enable));
    run_expecting_okay("programming");
  endtask

  function automatic logic [31:0] status_bit(input int position);
    return 32'h1 << position;
  endfunction

  // Window accesses that must all end with ERROR while the engine owns the SRAMs.
  task automatic windows_refused(input string what);
    list_clear();
    list_add(1'b0, ADDR_PREAMBLE + 16'h0008);
    list_add(1'b1, ADDR_PREAMBLE + 16'h0010, $urandom);
    list_add(1'b1, ADDR_PREAMBLE + 16'h0014, $urandom);
    list_add(1'b0, ADDR_PREAMBLE + 16'h07FC);
    list_add(1'b0, ADDR_BANK + 16'h0000);
    list_add(1'b0, ADDR_BANK + 16'h0404);
    list_add(1'b0, ADDR_CAPTURE + 16'h0000);
    list_add(1'b0, ADDR_CAPTURE + 16'h3FFC);
    bus_run();
    for (int i = 0; i < list_count; i++)
      if (list_resp[i] != RESP_ERROR)
        fail($sformatf("%s: %s of window address %h ended with %s, expected ERROR", what,
                       list_write[i] ? "write" : "read", list_address[i], resp_name(list_resp[i])));
  endtask

  // SATURATED
  function automatic bit saturated_through(input int slot, input int last);
    bit any;
    any = 1'b0;
    for (int window = 0; window <= last; window++) any |= window_saturates(slot, window);
    return any;
  endfunction

  // SATURATED is read with no clear since window 0. With next_running set, the
  // window after last may already be adding into the bank, so a bit that only
  // that window would set is not judged.
  task automatic check_saturated_through(input int slot, input int last, input bit next_running, input string what);
    logic [31:0] events;
    bit          want;
    want = saturated_through(slot, last);
    bus_read(ADDR_EVENTS, events);
    if (want || !next_running || !window_saturates(slot, last + 1))
      check(events[EVENT_SATURATED] == want, $sformatf("%s: EVENTS reads %h after window %0d, the model gives SATURATED %b",
                                                       what, events, last, want));
  endtask

  // In a window with two or more clamping result sets, SATURATED is cleared as
  // soon as it is seen and must be set again by a later set no later than the
  // window's WINDOW_DONE. A read-back after the clear may already show the next
  // set's clamp, so it is taken as set again.
  task automatic check_saturated_again(input int slot, input int window, input longint start, input string what);
    logic [31:0] events;
    longint      seen;
    string       read_back;

    // FIRST CLAMPING SET
    forever begin
      bus_read(ADDR_EVENTS, events);
      if (events[EVENT_SATURATED] || events[EVENT_WINDOW_DONE]) break;
      if (cycle - start > 60_000) begin
        fail($sformatf("%s: no SATURATED for window %0d after %0d cycles", what, window, cycle - start));
        return;
      end
      wait_cycles(8);
    end
    if (events[EVENT_WINDOW_DONE]) begin
      fail($sformatf("%s: EVENTS reads %h in window %0d before SATURATED was cleared, the model gives %0d clamping sets",
                     what, events, window, clamping_sets(slot, window)));
      return;
    end
    seen = cycle;

    // CLEAR AND SET AGAIN
    bus_write(ADDR_EVENTS, 32'h1 << EVENT_SATURATED);
    read_back = "";
    forever begin
      bus_read(ADDR_EVENTS, events);
      if (read_back == "") read_back = events[EVENT_SATURATED] ? "set" : "clear";
      if (events[EVENT_SATURATED]) break;
      if (events[EVENT_WINDOW_DONE]) begin
        fail($sformatf("%s: EVENTS reads %h at WINDOW_DONE of window %0d with SATURATED not set again, the model gives %0d clamping sets",
                       what, events, window, clamping_sets(slot, window)));
        return;
      end
      if (cycle - start > 60_000) begin
        fail($sformatf("%s: SATURATED not set again in window %0d after %0d cycles", what, window, cycle - start));
        return;
      end
      wait_cycles(8);
    end
    $display("SATURATED window %0d: %0d clamping sets, seen set by cycle %0d, read back %s after a write of 1, set again by cycle %0d",
             window, clamping_sets(slot, window), seen, read_back, cycle);
  endtask

  // Polls for WINDOW_DONE and holds SATURATED to the model. A set SATURATED is
  // cleared before the next frame is sent, so that each window is judged alone.
  task automatic check_window_saturated(input int slot, input int window, input string what);
    logic [31:0] events;
    longint      start;
    start = cycle;
    if (clamping_sets(slot, window) >= 2) check_saturated_again(slot, window, start, what);
    forever begin
      bus_read(ADDR_EVENTS, events);
      if (events[EVENT_WINDOW_DONE]) break;
      if (cycle - start > 60_000) begin
        fail($sformatf("%s: no WINDOW_DONE for window %0d after %0d cycles", what, window, cycle - start));
        return;
      end
      wait_cycles(8);
    end
    check(events[EVENT_SATURATED] == window_saturates(slot, window),
          $sformatf("%s: EVENTS reads %h at WINDOW_DONE of window %0d, the model gives SATURATED %b", what, events,
                    window, window_saturates(slot, window)));
    if (!events[EVENT_SATURATED]) begin
      bus_write(ADDR_EVENTS, 32'h1 << EVENT_WINDOW_DONE);
      return;
    end

    bus_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_SATURATED);
    wait_cycles(8);
    check(irq == 1'b1, $sformatf("%s: irq low with SATURATED set and enabled after window %0d", what, window));
    bus_write(ADDR_EVENTS, 32'h1 << EVENT_WINDOW_DONE);
    expect_read(ADDR_EVENTS, 32'h1 << EVENT_WINDOW_DONE | 32'h1 << EVENT_SATURATED, 32'h1 << EVENT_SATURATED,
                $sformatf("%s: SATURATED after clearing WINDOW_DONE alone", what));
    bus_write(ADDR_EVENTS, 32'h1 << EVENT_SATURATED);
    expect_read(ADDR_EVENTS, 32'h1 << EVENT_SATURATED, 32'h0, $sformatf("%s: SATURATED after a write of 1", what));
    wait_cycles(8);
    check(irq == 1'b0, $sformatf("%s: irq high after SATURATED is cleared", what));
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // WORKLOAD

  // Lane count whose sweep schedule fits the measured window.
  function automatic int lanes_from_window(input longint window_cycles);
    int best;
    int best_cycles;
    best        = 0;
    best_cycles = 0;
    for (int lanes = 8; lanes <= 16; lanes++) begin
      int full;
      int left;
      int half_sweeps;
      full = 126 / lanes;
      left = 126 - full * lanes;
      half_sweeps = 2 * full + (left == 0 ? 0 : (2 * left <= lanes ? 1 : 2));
      if (half_sweeps * 2048 <= window_cycles && half_sweeps * 2048 > best_cycles) begin
        best        = lanes;
        best_cycles = half_sweeps * 2048;
      end
    end
    return (window_cycles - best_cycles < 2048) ? best : 0;
  endfunction

  task automatic test_workload();
    int          windows;
    int          bank;
    logic [31:0] status;
    longint      window_cycles [MAX_STORED];
    longint      worst_window;
    longint      swap_cycle;
    longint      solve_cycles;
    int          lanes;

    load_case(0, "workload");
    windows = int'(param(0, 0));
    if (windows < 1 || windows > MAX_STORED || param(0, 6) != 1 || param(0, 3) != 0 ||
        (windows != int'(param(0, 1)) && !(windows == 1 && param(0, 1) == 0))) begin
      fail("the workload case must fill exactly one bank and load its taps");
      finish_bench();
    end
    watchdog_cycles = 20_000 + 45_000 * windows;

    power_up();
    load_preamble(0);
    check_preamble_words(0, 4);
    read_status(status);
    bank = status[STATUS_ACTIVE_BANK];
    check((status & STATUS_FIELDS) == status_bit(STATUS_GRANTED), $sformatf("idle STATUS reads %h", status));

    configure(int'(param(0, 1)), int'(param(0, 2)), 5'h1 << EVENT_WINDOW_DONE);
    bus_write(ADDR_CTRL, 32'h1);

    for (int window = 0; window < windows; window++) begin
      if (window > 0) wait_correlator_idle("back-to-back frame");
      frame_from_case(0, window);
      send_frame(256);
      window_cycles[window] = -last_beat_cycle;

      // The working copies were taken when the bank started, so these writes
      // only prepare the next bank.
      if (window == 0) begin
        bus_write(ADDR_BURSTS, param(0, 1) > 1 ? 32'h1 : 32'h2);
        bus_write(ADDR_DIAG_LOAD, param(0, 2) ^ 32'h5A5A);
        windows_refused("window access while enabled");
      end

      if (window > 0) begin
        wait_irq_rises(window, 50_000, "window-done interrupt");
        window_cycles[window - 1] += irq_rise_cycles[window - 1] - 2;
        check_saturated_through(0, window - 1, 1'b1, "SATURATED after a window");
        bus_write(ADDR_EVENTS, 32'h1 << EVENT_WINDOW_DONE);
        wait_cycles(8);
        check(irq == 1'b0, "irq stays high after WINDOW_DONE is cleared");
        expect_read(ADDR_STATUS, 32'hFF00, 32'(window) << 8, "WINDOWS after a window");
      end

      // Leaving and re-entering ENABLE while busy keeps the active bank.
      if (window == windows - 1 && windows > 1) begin
        bus_write(ADDR_CTRL, 32'h0);
        expect_read(ADDR_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING) | status_bit(STATUS_GRANTED),
                    status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING), "STATUS disabled during a sweep");
        windows_refused("window access while busy");
        bus_write(ADDR_CTRL, 32'h1);
      end
    end

    wait_irq_rises(windows, 50_000, "window-done interrupt of the last window");
    window_cycles[windows - 1] += irq_rise_cycles[windows - 1] - 2;
    swap_cycle = irq_rise_cycles[windows - 1] - 2;
    wait_tap_loads(1, 10_000, "solve");
    solve_cycles = tap_load_cycle - swap_cycle;

    check_taps(0, taps_loaded, "tap bus at tap_load");
    hold_tap_data();
    check_tap_registers(taps_loaded, "TAPS after the solve");
    expect_read(ADDR_SOLVE_INFO, 32'h1F, param(0, 5), "SOLVE_INFO exponent");
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_WINDOW_DONE | 32'h1 << EVENT_SOLVE_DONE |
                32'(saturated_through(0, windows - 1)) << EVENT_SATURATED, "EVENTS after the solve");
    expect_read(ADDR_STATUS, status_bit(STATUS_ACTIVE_BANK) | 32'hFF00, 32'(!bank) << STATUS_ACTIVE_BANK,
                "STATUS after the swap");

    bus_write(ADDR_CTRL, 32'h0);
    wait_granted("disable after the solve");
    check_preamble_words(0, 8);
    check_bank(0, bank, 1'b0, "solved bank");

    check(irq_rises == windows, $sformatf("irq rose %0d times for %0d windows", irq_rises, windows));
    check(tap_loads == 1, $sformatf("tap_load pulsed %0d times", tap_loads));

    worst_window = 0;
    for (int window = 0; window < windows; window++) begin
      $display("window %0d: %0d cycles", window, window_cycles[window]);
      if (window_cycles[window] > worst_window) worst_window = window_cycles[window];
    end
    lanes = lanes_from_window(worst_window);
    $display("FIGURE window_cycles %0d", worst_window);
    $display("FIGURE solve_cycles %0d", solve_cycles);
    $display("FIGURE lanes %0d", lanes);
    check(worst_window <= WINDOW_MAX, $sformatf("window_cycles %0d is over %0d", worst_window, WINDOW_MAX));
    check(solve_cycles <= SOLVE_MAX, $sformatf("solve_cycles %0d is over %0d", solve_cycles, SOLVE_MAX));

    // The port measure and the internal start edge may differ by a cycle or two.
    check(solve_cycles >= SOLVE_LENGTH - 2 && solve_cycles <= SOLVE_LENGTH + 2,
          $sformatf("solve_cycles %0d is not the fixed schedule of %0d cycles", solve_cycles, SOLVE_LENGTH));
    check(lanes != 0, $sformatf("window_cycles %0d fits no lane count from 8 to 16", worst_window));
  endtask

  // FRAMES, BANKS AND SWAPS

  task automatic test_sequence();
    logic [31:0]  status;
    logic [31:0]  value;
    logic [575:0] first_taps;
    int           bank_first;
    int           bank_second;
    int           falls;
    int           flood;

    load_case(0, "single");
    load_case(1, "zero");
    watchdog_cycles = 190_000;
    power_up();
    load_preamble(0);

    // DISCARDED CAPTURE
    // The discarded words and the host reads of them move the lane inputs while
    // the lanes are idle, before the first window, whose bank is compared with
    // the model below.
    bus_write(ADDR_CTRL, 32'h1);
    frame_random();
    send_frame(64);
    bus_write(ADDR_CTRL, 32'h0);
    wait_granted("disable in mid-capture");
    check_capture_words(0, 63, 21, "capture words of a discarded window");

    // ACCESSES AROUND A FRAME START
    // Word 5 is spoiled and then rewritten just before ENABLE, so a write lost at
    // the change of owner would show in the cross-correlations.
    bus_write(ADDR_PREAMBLE + 16'h0028, ~preamble[5][31:0]);
    bus_write(ADDR_PREAMBLE + 16'h002C, ~preamble[5][63:32]);
    configure(2, int'(param(0, 2)), 5'h1 << EVENT_DROPPED_FRAME);
    read_status(status);
    bank_first = status[STATUS_ACTIVE_BANK];

    list_clear();
    list_add(1'b1, ADDR_PREAMBLE + 16'h0028, preamble[5][31:0]);
    list_add(1'b1, ADDR_PREAMBLE + 16'h002C, preamble[5][63:32]);
    list_add(1'b1, ADDR_CTRL, 32'h1);
    run_expecting_okay("preamble write before ENABLE");

    // loose beats, a short frame, then the full frame with gaps
    frame_random();
    driver_busy = 1'b1;
    fork
      begin
        send_loose_beats(5);
        driver_busy = 1'b1;
        send_frame(77);
        frame_from_case(0, 0);
        driver_busy = 1'b1;
        send_frame(256, 1'b1);
      end
    join_none
    windows_refused("window access at a frame start");
    expect_read(ADDR_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_CAPTURING) | status_bit(STATUS_GRANTED),
                status_bit(STATUS_BUSY) | status_bit(STATUS_CAPTURING), "STATUS while capturing");
    wait_driver();
    send_loose_beats(5);

    // FRAME STARTS DURING THE SWEEP
    wait_cycles(8);
    driver_busy = 1'b1;
    fork
      flood_frames(FLOOD_FRAMES);
    join_none
    wait_cycles(200);
    expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'd1, "SHORT_FRAMES after a short frame");
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_SHORT_FRAME | 32'h1 << EVENT_DROPPED_FRAME, "EVENTS during the sweep");
    expect_read(ADDR_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING) | 32'hFF00,
                status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING), "STATUS during the sweep");
    check(irq == 1'b1, "irq low with DROPPED_FRAME pending and enabled");

    // Frames are dropped on every cycle, so the clear meets a set.
    falls = irq_falls;
    bus_write(ADDR_EVENTS, 32'h1 << EVENT_DROPPED_FRAME | 32'h1 << EVENT_SHORT_FRAME);
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_DROPPED_FRAME, "EVENTS after a clear that meets a set");
    bus_write(ADDR_EVENTS, 32'h0);
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_DROPPED_FRAME, "EVENTS after writing zero");
    check(irq_falls == falls, "irq fell at a clear that met a set");
    wait_driver();
    expect_read(ADDR_DROPPED_FRAMES, 32'hFFFF, 32'(FLOOD_FRAMES), "DROPPED_FRAMES after the first sweep");

    // FIRST WINDOW IN A BANK OF TWO
    wait_status(status_bit(STATUS_BUSY), 32'h0, 20_000, "first window");
    expect_read(ADDR_EVENTS, 32'h27, 32'h1 << EVENT_WINDOW_DONE, "EVENTS after one window of two");
    expect_read(ADDR_STATUS, status_bit(STATUS_ACTIVE_BANK) | 32'hFF00, 32'h1 << 8 | 32'(bank_first) << STATUS_ACTIVE_BANK,
                "STATUS after one window of two");
    check(tap_loads == 0, "tap_load pulsed without a swap");
    bus_write(ADDR_CTRL, 32'h0);
    wait_granted("disable after one window");
    check_bank(0, bank_first, 1'b1, "bank after a short frame and a full one");

    // TRUNCATED BURST
    // Beats go on after ENABLE falls and must not reach the capture SRAMs.
    bus_write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_STATUS, 32'hFF00, 32'h0, "WINDOWS after ENABLE from idle");
    frame_random();
    send_frame(90);
    driver_busy = 1'b1;
    fork
      send_loose_beats(166);
    join_none

    // Capture is idle in the cycle after ENABLE falls, so the window access that
    // follows the write is granted.
    list_clear();
    add_unchecked(1'b1, ADDR_CTRL, 32'h0);
    add_checked_read(ADDR_PREAMBLE + 16'h0028, preamble[5][31:0]);
    add_checked_read(ADDR_PREAMBLE + 16'h002C, preamble[5][63:32]);
    run_checked("preamble read as ENABLE falls in mid-capture");
    wait_driver();
    wait_granted("disable after a truncated burst");
    check_capture_words(0, 88, 44, "capture of a truncated burst");
    frame_from_case(0, 0);
    check_capture_words(130, 255, 125, "capture words after a truncated burst");
    expect_read(ADDR_EVENTS, 32'h27, 32'h1 << EVENT_WINDOW_DONE, "EVENTS after a truncated burst");

    // WINDOW READS AT THE SHORTEST SPACING
    // The bank holds one window's sums, so neighbouring words differ. The last
    // reads leave random capture words in front of the lane operand registers
    // just before the zero-sample window below.
    for (int i = 0; i < 24; i++)
      case (i % 6)
        0, 1, 3: mixed_address[i] = ADDR_BANK + 16'('h400 * bank_first + 8 * ((5 * i + 2) % 63) + 4 * (i % 2));
        2:       mixed_address[i] = ADDR_PREAMBLE + 16'(8 * (37 * i % 256) + 4 * (i / 6 % 2));
        default: mixed_address[i] = ADDR_CAPTURE + 16'('h1000 * (i % 4) + 16 * (7 * i % 88) + 4 * (i / 6));
      endcase
    reread_mixed(24, "bank, capture and preamble words");

    // ONE BURST A BANK, BACK TO BACK
    // BURSTS of zero counts as one. Each diagonal load is written while the bank
    // before it runs, so a write that acted at once would change a solve. The
    // zero-sample window lands on the sums of the first window and must replace them.
    bus_write(ADDR_EVENTS, EVENT_FIELDS);
    configure(0, int'(param(1, 2)), 6'h1 << EVENT_SOLVE_DONE | 6'h1 << EVENT_SOLVE_FAIL);
    bus_write(ADDR_CTRL, 32'h1);
    read_status(status);
    check((status & 32'hFF00) == 32'h0, $sformatf("WINDOWS reads %0d after ENABLE from idle", status[15:8]));
    bank_second = status[STATUS_ACTIVE_BANK];
    frame_from_case(1, 0);
    send_frame(256);
    bus_write(ADDR_DIAG_LOAD, param(0, 2));
    wait_cycles(8);
    driver_busy = 1'b1;
    fork
      flood_frames(FLOOD_FRAMES);
    join_none
    wait_driver();

    wait_correlator_idle("frame after a one-burst bank");
    frame_from_case(0, 0);
    send_frame(256);
    bus_write(ADDR_DIAG_LOAD, param(1, 2));
    check_solve_outcome(1, '0, 0, "zero-sample bank");
    expect_read(ADDR_STATUS, status_bit(STATUS_ACTIVE_BANK), 32'(!bank_second) << STATUS_ACTIVE_BANK, "ACTIVE_BANK after a swap");

    // The flood must end inside the shortest sweep that any lane count gives.
    flood = SWEEP_MIN - int'(cycle - last_beat_cycle) - 256;
    if (flood > FLOOD_FRAMES) flood = FLOOD_FRAMES;
    driver_busy = 1'b1;
    fork
      flood_frames(flood);
    join_none
    wait_driver();
    expect_read(ADDR_DROPPED_FRAMES, 32'hFFFF, 32'hFFFF, "DROPPED_FRAMES saturates");
    expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'd1, "SHORT_FRAMES at the end");

    wait_correlator_idle("frame after the second bank");
    frame_from_case(1, 0);
    send_frame(256);
    check_solve_outcome(0, '0, 0, "single window in the second bank");
    first_taps = taps_loaded;
    if (param(1, 3) != 0) hold_tap_data();
    check_solve_outcome(1, first_taps, 1, "zero-sample bank after a solve");
    wait_status(status_bit(STATUS_BUSY), 32'h0, 5_000, "last bank");

    bus_write(ADDR_CTRL, 32'h0);
    wait_granted("disable after the last solve");
    check_bank(0, !bank_second, 1'b0, "single-window bank");
    check_bank(1, bank_second, 1'b0, "zero-sample bank");
  endtask

  // RESETS IN MID-TRAFFIC

  task automatic test_midreset();
    logic [31:0] status;
    int          bank;
    int          rises;
    logic [4:0]  enables;

    load_case(0, "zero_load");
    load_case(1, "single");
    watchdog_cycles = 160_000;
    power_up();
    load_preamble(1);
    enables = 5'h1 << EVENT_SHORT_FRAME | 5'h1 << EVENT_SOLVE_DONE | 5'h1 << EVENT_SOLVE_FAIL;

    // RST_N DURING CAPTURE
    configure(int'(param(0, 1)), int'(param(0, 2)), enables);
    bus_write(ADDR_CTRL, 32'h1);
    frame_random();
    driver_busy = 1'b1;
    fork
      send_frame(256);
    join_none
    wait_cycles(100);
    pulse_rst_n(8);
    wait_driver();
    first_transfers_after_rst_n("rst_n during capture");
    check_reset_values("after rst_n during capture");
    check_capture_words(0, 90, 30, "capture kept through rst_n");

    // RST_N DURING A SWEEP
    // The bank holds one window of the single case and the same window is being
    // added when rst_n falls, at a random point after the first sweep. Each bank
    // word must then hold one window's sums or two, and the window after the
    // reset must write over all of them.
    configure(2, int'(param(0, 2)), enables);
    bus_write(ADDR_CTRL, 32'h1);
    read_status(status);
    bank = status[STATUS_ACTIVE_BANK];
    frame_from_case(1, 0);
    send_frame(256);
    wait_status(status_bit(STATUS_BUSY), 32'h0, 50_000, "first window of two");
    expect_read(ADDR_STATUS, 32'hFF00, 32'h100, "WINDOWS after one window of two");
    send_frame(256);
    wait_cycles(4_400 + $urandom_range(4_096 * 6, 0));
    expect_read(ADDR_STATUS, status_bit(STATUS_CORRELATING), status_bit(STATUS_CORRELATING), "STATUS before rst_n");
    pulse_rst_n(8);
    first_transfers_after_rst_n("rst_n during a sweep");
    check_reset_values("after rst_n during a sweep");
    check(tap_loads == 0, "tap_load pulsed after rst_n during a sweep");
    check_bank_cut(1, bank, "bank after rst_n during a sweep");

    // HRESETN DURING CAPTURE AND SWEEP
    configure(int'(param(0, 1)), int'(param(0, 2)), enables);
    bus_write(ADDR_CTRL, 32'h1);
    read_status(status);
    check(status[STATUS_ACTIVE_BANK] == bank, "ACTIVE_BANK differs after two resets");
    frame_random();
    send_frame(10);
    frame_from_case(0, 0);
    driver_busy = 1'b1;
    fork
      send_frame(256);
    join_none
    wait_cycles(60);
    check(irq == 1'b1, "irq low with SHORT_FRAME pending and enabled");
    rises = irq_rises;
    pulse_hresetn(4);
    check(irq == 1'b0, "irq high through hresetn");
    expect_read(ADDR_STATUS, status_bit(STATUS_CAPTURING), status_bit(STATUS_CAPTURING), "first read after hresetn");
    wait_driver();
    wait_cycles(2_000);
    expect_hresetn_pulse();
    fork
      begin
        wait_cycles(3);
        pulse_hresetn(4);
      end
    join_none
    list_clear();
    list_add(1'b0, ADDR_STATUS);
    list_add(1'b1, ADDR_IRQ_ENABLE, 32'(enables));
    bus_run();
    wait_hresetn_pulse();
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_SHORT_FRAME, "EVENTS after hresetn during a sweep");
    expect_read(ADDR_IRQ_ENABLE, EVENT_FIELDS, 32'(enables), "IRQ_ENABLE after hresetn");
    wait_cycles(8);
    check(irq_rises == rises + 2, $sformatf("irq rose %0d times over two hresetn pulses, expected 2", irq_rises - rises));
    bus_write(ADDR_EVENTS, 32'h1 << EVENT_SHORT_FRAME);

    wait_solve_event(50_000, "window after the resets", status);
    if (param(0, 3) == 0) begin
      wait_tap_loads(1, 1_000, "window after the resets");
      check_taps(0, taps_loaded, "tap bus after the resets");
      check_tap_registers(taps_loaded, "TAPS after the resets");
      check(status[EVENT_SOLVE_DONE] && !status[EVENT_SOLVE_FAIL], $sformatf("EVENTS reads %h", status));
      expect_read(ADDR_SOLVE_INFO, 32'h1F, param(0, 5), "SOLVE_INFO exponent");
    end else begin
      check(tap_loads == 0, "tap_load pulsed for a failing solve");
      check(status[EVENT_SOLVE_FAIL], $sformatf("EVENTS reads %h", status));
      expect_read(ADDR_SOLVE_INFO, 32'hF1F, param(0, 4) << 8 | param(0, 5), "SOLVE_INFO after a failing solve");
    end
    wait_status(status_bit(STATUS_BUSY), 32'h0, 5_000, "window after the resets");
    check_irq("irq after the solve");
    bus_write(ADDR_CTRL, 32'h0);
    wait_granted("disable after the solve");
    check_bank(0, bank, 1'b0, "bank written after rst_n");
  endtask

  // RESETS ON THE BUS

  logic [63:0] known_words [8];

  task automatic write_known_words();
    list_clear();
    for (int word = 0; word < 8; word++) begin
      known_words[word] = {$urandom, $urandom};
      list_add(1'b1, ADDR_PREAMBLE + 16'(8 * word), known_words[word][31:0]);
      list_add(1'b1, ADDR_PREAMBLE + 16'(8 * word + 4), known_words[word][63:32]);
    end
    run_expecting_okay("preamble words");
  endtask

  // Sets SHORT_FRAME with two frame starts while capture is enabled.
  task automatic make_short_frame();
    bus_write(ADDR_CTRL, 32'h1);
    frame_random();
    send_frame(3);
    send_frame(3);
    bus_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic random_traffic(input int transfers);
    int choice;
    list_clear();
    for (int i = 0; i < transfers; i++) begin
      choice = $urandom_range(7, 0);
      case (choice)
        0: list_add(1'b1, ADDR_CTRL, $urandom);
        1: list_add(1'b1, ADDR_IRQ_ENABLE, $urandom);
        2: list_add(1'b1, ADDR_BURSTS, $urandom);
        3: list_add(1'b1, ADDR_DIAG_LOAD, $urandom);
        4: list_add(1'b1, ADDR_EVENTS, $urandom);
        5: list_add(1'b1, ADDR_PREAMBLE + 16'(8 * $urandom_range(255, 8) + 4 * $urandom_range(1, 0)), $urandom);
        6: list_add(1'b0, ADDR_STATUS);
        default: list_add(1'b0, 16'($urandom_range(9, 0) * 4));
      endcase
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          rises;
    int          offset;
    int          rst_offset;
    int          hreset_offset;
    bit          both_done;

    watchdog_cycles = 60_000;
    power_up();
    check_reset_values("after power-up");
    write_known_words();

    // FIRST TRANSFER AFTER HRESETN
    configure(8'h33, 16'h0, 6'h2A);
    pulse_hresetn(4);
    list_clear();
    list_add(1'b1, ADDR_DIAG_LOAD, 32'h1234);
    list_add(1'b0, ADDR_DIAG_LOAD);
    list_add(1'b0, ADDR_BURSTS);
    list_add(1'b0, ADDR_IRQ_ENABLE);
    list_add(1'b0, ADDR_ID);
    run_expecting_okay("first transfers after hresetn");
    check(list_rdata[1][15:0] == 16'h1234, $sformatf("DIAG_LOAD reads %h after the first write after hresetn", list_rdata[1]));
    check(list_rdata[2][7:0] == 8'h33, $sformatf("BURSTS reads %h after hresetn alone", list_rdata[2]));
    check(list_rdata[3][5:0] == 6'h2A, $sformatf("IRQ_ENABLE reads %h after hresetn alone", list_rdata[3]));
    check(list_rdata[4] == ID_VALUE, $sformatf("ID reads %h after hresetn", list_rdata[4]));

    // HRESETN WITH AN EVENT PENDING
    make_short_frame();
    bus_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_SHORT_FRAME);
    wait_cycles(8);
    check(irq == 1'b1, "irq low with SHORT_FRAME pending and enabled");

    // The hclk flip-flops enter reset two edges after hresetn falls.
    rises = irq_rises;
    hclk_mid();
    bus_quiet_from = 64'h3FFF_FFFF_FFFF_FFFF;
    hresetn = 1'b0;
    hclk_mid();
    check(irq == 1'b1, "irq cleared on the first hclk edge after hresetn fell");
    repeat (3) hclk_mid();
    check(irq == 1'b0, "irq high through hresetn");
    hresetn = 1'b1;
    bus_quiet_from = cycle + 40;
    wait_cycles(8);
    check(irq == 1'b1 && irq_rises == rises + 1, "irq does not rise again after hresetn with an event pending");

    for (offset = 0; offset < 8; offset++) begin
      bus_write(ADDR_BURSTS, 32'h33);
      rises = irq_rises;
      list_clear();
      list_add(1'b1, ADDR_BURSTS, 32'(offset + 2));
      list_add(1'b0, ADDR_PREAMBLE + 16'h0018);
      expect_hresetn_pulse();
      fork
        begin
          repeat (offset) hclk_mid();
          pulse_hresetn(4);
        end
      join_none
      bus_run();
      wait_hresetn_pulse();
      list_clear();
      list_add(1'b0, ADDR_PREAMBLE + 16'h0018);
      list_add(1'b0, ADDR_BURSTS);
      list_add(1'b0, ADDR_EVENTS);
      run_expecting_okay("first transfers after hresetn in a transfer");
      check(list_rdata[0] == known_words[3][31:0], $sformatf("preamble word 3 reads %h after hresetn", list_rdata[0]));
      check(list_rdata[1][7:0] == 8'(offset + 2) || list_rdata[1][7:0] == 8'h33,
            $sformatf("BURSTS reads %h after hresetn in a write", list_rdata[1]));
      check(list_rdata[2][5:0] == 6'h1 << EVENT_SHORT_FRAME, $sformatf("EVENTS reads %h after hresetn", list_rdata[2]));
      wait_cycles(8);
      check(irq == 1'b1, "irq low after hresetn with an event pending");
      check(irq_rises == rises + 1, $sformatf("irq rose %0d times over one hresetn pulse", irq_rises - rises));
    end
    bus_write(ADDR_BURSTS, 32'h33);
    bus_write(ADDR_EVENTS, EVENT_FIELDS);
    wait_cycles(8);
    check(irq == 1'b0, "irq high after the events are cleared");

    // HRESETN IN THE DATA PHASE OF A WRITE
    // The master in reset no longer drives the write data, so a write whose data
    // phase meets hresetn must leave the old value or the written one. Targets: a
    // register, a preamble word through its high half, the holding register.
    for (int target = 0; target < 3; target++)
      for (offset = 0; offset < 2; offset++) begin
        logic [15:0] low_address;
        logic [15:0] cut_address;
        logic [31:0] cut_data;
        logic [31:0] first_low;
        logic [31:0] before_low;
        logic [31:0] before_high;
        logic [31:0] after_low;
        logic [31:0] after_high;

        low_address = target == 0 ? ADDR_DIAG_LOAD : ADDR_PREAMBLE + 16'(8 * (8 + 2 * target + offset));
        cut_address = target == 1 ? low_address + 16'h4 : low_address;
        cut_data    = $urandom;
        first_low   = $urandom;
        bus_read(low_address, before_low);
        bus_read(low_address + 16'h4, before_high);
        if (target != 0) bus_write(low_address, first_low);

        hresetn_pulse_busy = 1'b1;
        bus_quiet_from     = 64'h3FFF_FFFF_FFFF_FFFF;
        hclk_mid();
        hsel   = 1'b1;
        haddr  = cut_address;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize  = 3'd2;
        hclk_mid();
        if (offset != 0) @(negedge clk);
        hresetn = 1'b0;
        bus_idle();
        hwdata = ~cut_data;
        repeat (4) hclk_mid();
        hresetn = 1'b1;
        hresetn_pulse_busy = 1'b0;
        bus_quiet_from     = cycle + 40;

        if (target == 2) bus_write(low_address + 16'h4, $urandom);
        bus_read(low_address, after_low);
        bus_read(low_address + 16'h4, after_high);
        case (target)
          0: check(after_low[15:0] == before_low[15:0] || after_low[15:0] == cut_data[15:0],
                   $sformatf("DIAG_LOAD reads %h after hresetn in the data phase of a write of %h over %h", after_low,
                             cut_data, before_low));
          1: check({after_high, after_low} == {before_high, before_low} || {after_high, after_low} == {cut_data, first_low},
                   $sformatf("preamble word reads %h after hresetn in the data phase of a high-half write of %h (old %h)",
                             {after_high, after_low}, {cut_data, first_low}, {before_high, before_low}));
          default: check(after_low == first_low || after_low == cut_data,
                         $sformatf("holding register gives %h after hresetn in the data phase of a low-half write of %h over %h",
                                   after_low, cut_data, first_low));
        endcase
      end

    // RST_N IN EACH CYCLE OF A REGISTER WRITE, A REGISTER READ AND A WINDOW READ
    for (int kind = 0; kind < 3; kind++)
      for (offset = 0; offset < 20; offset++) begin
        hclk_mid();
        list_clear();
        if (kind == 0) list_add(1'b1, ADDR_DIAG_LOAD, 32'hBEEF);
        else if (kind == 1) begin
          list_add(1'b0, ADDR_ID);
          list_add(1'b0, ADDR_ID);
        end
        else list_add(1'b0, ADDR_PREAMBLE + 16'h0034);
        expect_rst_pulse();
        fork
          begin
            wait_cycles(offset);
            pulse_rst_n(8);
          end
        join_none
        bus_run();
        for (int i = 0; i < list_count; i++)
          if (kind == 1 && list_resp[i] == RESP_OKAY)
            check(list_rdata[i] == ID_VALUE, $sformatf("ID read under rst_n gives %h", list_rdata[i]));
        if (kind == 2 && list_resp[0] == RESP_OKAY)
          check(list_rdata[0] == known_words[6][63:32], $sformatf("window read under rst_n gives %h", list_rdata[0]));
        for (int i = 0; i < list_count; i++)
          if (list_resp[i] == RESP_ABORTED) fail("transfer under rst_n got no response");
        while (rst_pulse_busy) begin
          // transfers while the clk domain is in reset
          list_clear();
          list_add(1'b0, ADDR_CTRL);
          bus_run();
          if (list_taken[0] - rst_fall_cycle >= 6 && (rst_n == 1'b0 || list_taken[0] - rst_rise_cycle <= 2))
            check(list_resp[0] == RESP_ERROR, $sformatf("read taken %0d cycles into rst_n ended with %s",
                                                         list_taken[0] - rst_fall_cycle, resp_name(list_resp[0])));
        end
        first_transfers_after_rst_n($sformatf("rst_n %0d cycles into transfer kind %0d", offset, kind));
        expect_read(ADDR_DIAG_LOAD, 32'hFFFF, 32'h0, "DIAG_LOAD after rst_n");
        expect_read(ADDR_PREAMBLE + 16'h0034, '1, known_words[6][63:32], "preamble kept through rst_n");
        check(irq == 1'b0, "irq high after rst_n");
      end

    // FIRST TRANSFER AT EACH DISTANCE FROM THE RISE OF RST_N
    for (offset = 0; offset < 8; offset++) begin
      pulse_rst_n(8);
      wait_cycles(offset);
      first_transfers_after_rst_n($sformatf("read %0d cycles after rst_n rose", offset));
    end

    // HOLDING REGISTER CLEARED BY RST_N
    bus_write(ADDR_PREAMBLE + 16'h0008, 32'hA5A5_0F0F);
    pulse_rst_n(8);
    first_transfers_after_rst_n("holding register");
    bus_write(ADDR_PREAMBLE + 16'h000C, 32'h1357_9BDF);
    expect_read(ADDR_PREAMBLE + 16'h0008, '1, 32'h0, "low half written from the holding register after rst_n");
    expect_read(ADDR_PREAMBLE + 16'h000C, '1, 32'h1357_9BDF, "high half after rst_n");

    // BOTH RESETS FROM A RANDOM STATE
    for (int round = 0; round < 6; round++) begin
      make_short_frame();
      random_traffic(20 + $urandom_range(20, 0));
      // The offsets keep the two pulses overlapping, so that no transfer can
      // slip in between them.
      rst_offset    = $urandom_range(6, 0);
      hreset_offset = $urandom_range(3, 0);
      both_done     = 1'b0;
      expect_rst_pulse();
      expect_hresetn_pulse();
      fork
        begin
          fork
            begin
              wait_cycles(rst_offset);
              pulse_rst_n(8);
            end
            begin
              repeat (hreset_offset) hclk_mid();
              pulse_hresetn(4);
            end
          join
          both_done = 1'b1;
        end
      join_none
      bus_run();
      while (!both_done) @(negedge clk);
      first_transfers_after_rst_n($sformatf("both resets, round %0d", round), 1'b0);
      wait_cycles(4);
      check_reset_values($sformatf("both resets, round %0d", round));
    end
  endtask

  // ONE RESET IN EACH CYCLE OF THE HANDSHAKE
  // One domain is reset while the other is not, with the reset falling in every
  // clk cycle of a transfer, and the next transfers start at the first edge the
  // master may use. A reply left over from the cut transfer would end one of
  // them early with old data.
  // Both banks, both halves, four different words.
  function automatic logic [15:0] bank_probe(input int index);
    return ADDR_BANK + 16'('h400 * (index % 2) + 8 * (5 * index + 1) + 4 * (index / 2));
  endfunction

  task automatic test_handshake();
    logic [31:0] bank_seen [4];
    logic [31:0] want;
    logic [15:0] diag_before;
    logic [15:0] diag_cut;
    logic [15:0] diag_next;
    int          word;
    bit          hclk_domain;
    string       what;

    watchdog_cycles = 30_000;
    power_up();
    write_known_words();

    // Neither reset touches the banks, whatever they hold from power-up.
    list_clear();
    for (int i = 0; i < 4; i++) list_add(1'b0, bank_probe(i));
    run_expecting_okay("bank words before the resets");
    for (int i = 0; i < 4; i++) bank_seen[i] = list_rdata[i];

    // hresetn cuts a bank read, a register write and a preamble read; rst_n cuts
    // a bank read, since test=resets has it in the other two.
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 14; offset++) begin
        hclk_domain = kind < 3;
        what        = $sformatf("%s %0d cycles into transfer kind %0d", hclk_domain ? "hresetn" : "rst_n", offset, kind);
        word        = offset % 8;
        diag_before = 16'(16'h1111 * (offset + 1) + kind);
        diag_cut    = ~diag_before;
        diag_next   = diag_before ^ 16'h5A5A;
        bus_write(ADDR_DIAG_LOAD, 32'(diag_before));

        list_clear();
        case (kind)
          1:       list_add(1'b1, ADDR_DIAG_LOAD, 32'(diag_cut));
          2:       list_add(1'b0, ADDR_PREAMBLE + 16'(8 * word + 4));
          default: list_add(1'b0, bank_probe(offset % 4));
        endcase
        list_add(1'b0, ADDR_ID);
        if (hclk_domain) expect_hresetn_pulse();
        else expect_rst_pulse();
        hclk_mid();
        fork
          begin
            wait_cycles(offset);
            if (hclk_domain) pulse_hresetn_at_clk(5);
            else pulse_rst_n(8);
          end
        join_none
        bus_run(1'b1);

        // the cut transfers
        case (kind)
          1:       want = 32'h0;
          2:       want = known_words[word][63:32];
          default: want = bank_seen[offset % 4];
        endcase
        for (int i = 0; i < 2; i++) begin
          if (list_resp[i] == RESP_ABORTED && !hclk_domain)
            fail($sformatf("%s: transfer to %h got no response", what, list_address[i]));
          if (list_resp[i] == RESP_ERROR && hclk_domain)
            fail($sformatf("%s: transfer to %h ended with ERROR under hresetn alone", what, list_address[i]));
        end
        if (list_resp[0] == RESP_OKAY && kind != 1)
          check(list_rdata[0] == want, $sformatf("%s: read of %h gives %h, expected %h", what, list_address[0], list_rdata[0], want));
        if (list_resp[1] == RESP_OKAY)
          check(list_rdata[1] == ID_VALUE, $sformatf("%s: ID reads %h", what, list_rdata[1]));

        // the first transfers after the reset, back to back
        while (rst_pulse_busy || hresetn_pulse_busy) @(negedge clk);
        if (!hclk_domain) first_transfers_after_rst_n(what);
        list_clear();
        list_add(1'b0, ADDR_DIAG_LOAD);
        list_add(1'b0, bank_probe((offset + 1) % 4));
        list_add(1'b0, ADDR_PREAMBLE + 16'(8 * word));
        list_add(1'b1, ADDR_DIAG_LOAD, 32'(diag_next));
        list_add(1'b0, ADDR_DIAG_LOAD);
        list_add(1'b0, ADDR_ID);
        bus_run(hclk_domain);
        for (int i = 0; i < list_count; i++)
          if (list_resp[i] != RESP_OKAY)
            fail($sformatf("%s: %s of %h after the reset ended with %s", what, list_write[i] ? "write" : "read",
                           list_address[i], resp_name(list_resp[i])));
        if (!hclk_domain)
          check(list_rdata[0][15:0] == 16'h0, $sformatf("%s: DIAG_LOAD reads %h after rst_n", what, list_rdata[0]));
        else if (kind == 1)
          check(list_rdata[0][15:0] == diag_before || list_rdata[0][15:0] == diag_cut,
                $sformatf("%s: DIAG_LOAD reads %h, expected %h or %h", what, list_rdata[0], diag_before, diag_cut));
        else
          check(list_rdata[0][15:0] == diag_before,
                $sformatf("%s: DIAG_LOAD reads %h, expected %h", what, list_rdata[0], diag_before));
        check(list_rdata[1] == bank_seen[(offset + 1) % 4],
              $sformatf("%s: bank read after the reset gives %h, expected %h", what, list_rdata[1], bank_seen[(offset + 1) % 4]));
        check(list_rdata[2] == known_words[word][31:0],
              $sformatf("%s: preamble read after the reset gives %h, expected %h", what, list_rdata[2], known_words[word][31:0]));
        check(list_rdata[4][15:0] == diag_next,
              $sformatf("%s: DIAG_LOAD reads %h after writing %h", what, list_rdata[4], diag_next));
        check(list_rdata[5] == ID_VALUE, $sformatf("%s: ID reads %h after the reset", what, list_rdata[5]));
        check(irq == 1'b0, $sformatf("%s: irq is high", what));
      end
  endtask

  // TRANSFERS AT EACH SPACING
  // Two transfers to one address follow each other with nothing between them, or
  // with one to three cycles of IDLE, of another slave's zero-wait transfers, or
  // of another slave's wait states. The slave must finish each with its own wait
  // states and data, whatever the handshake of the transfer before still does.
  task automatic test_spacing();
    logic [31:0] power_on [16];
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mask;
    logic [15:0] address;
    logic [15:0] word_address;
    string       what;

    watchdog_cycles = 40_000;
    power_up();

    // PREAMBLE FROM POWER-UP
    // A low-half write only fills the holding register, so the memory reads the
    // same after it, whatever power-up left there.
    list_clear();
    for (int i = 0; i < 16; i++) list_add(1'b0, ADDR_PREAMBLE + 16'(8 * (16 * (i / 2) + 3) + 4 * (i % 2)));
    run_expecting_okay("preamble at power-up");
    for (int i = 0; i < 16; i++) power_on[i] = list_rdata[i];
    list_clear();
    for (int i = 0; i < 8; i++) begin
      word_address = ADDR_PREAMBLE + 16'(8 * (16 * i + 3));
      add_unchecked(1'b1, word_address, $urandom);
      add_checked_read(word_address, power_on[2 * i]);
      add_checked_read(word_address + 16'h4, power_on[2 * i + 1]);
    end
    run_checked("preamble at power-up after low-half writes");

    // REGISTER WRITE THEN READ
    for (int kind = 0; kind < 3; kind++)
      for (int length = 0; length < 4; length++) begin
        what = $sformatf("register write and read with %s between", gap_name(kind, length));
        list_clear();
        for (int index = 0; index < 3; index++) begin
          case (index)
            0:       begin address = ADDR_DIAG_LOAD;  mask = 32'hFFFF; end
            1:       begin address = ADDR_CTRL;       mask = 32'h0001; end
            default: begin address = ADDR_EVENTS;     mask = 32'h0000; end
          endcase

          // Every field bit takes both values, and reserved bits read as zero.
          // EVENTS has nothing pending, so it reads zero after any write.
          value = $urandom;
          if (index == 1) value[0] = 1'b0;
          add_unchecked(1'b1, address, value);
          add_checked_gap(kind, length);
          add_checked_read(address, value & mask);
          add_checked_gap(kind, length);
          add_unchecked(1'b1, address, ~value);
          add_checked_read(address, ~value & mask);
          add_checked_gap(kind, (length + 1) % 4);
          add_checked_read(address, ~value & mask);
        end
        add_unchecked(1'b1, ADDR_CTRL, 32'h0);
        add_checked_read(ADDR_STATUS, status_bit(STATUS_GRANTED), STATUS_FIELDS);
        run_checked(what);
        check(irq == 1'b0, $sformatf("%s: irq is high with no event", what));
      end

    // PREAMBLE WRITE THEN READ
    for (int kind = 0; kind < 3; kind++)
      for (int length = 0; length < 4; length++) begin
        what = $sformatf("preamble write and read with %s between", gap_name(kind, length));
        list_clear();
        for (int word = 0; word < 2; word++) begin
          word_address = ADDR_PREAMBLE + 16'(8 * (64 * word + 4 * kind + length));
          low  = $urandom;
          high = $urandom;
          add_unchecked(1'b1, word_address, low);
          add_checked_gap(kind, length);
          add_unchecked(1'b1, word_address + 16'h4, high);
          add_checked_gap(kind, length);
          add_checked_read(word_address, low);
          add_checked_gap(kind, length);
          add_checked_read(word_address + 16'h4, high);
          add_unchecked(1'b1, word_address, ~low);
          add_checked_gap(kind, length);
          add_checked_read(word_address, low);
          add_checked_read(word_address + 16'h4, high);
          add_unchecked(1'b1, word_address + 16'h4, ~high);
          add_checked_read(word_address + 16'h4, ~high);
          add_checked_gap(kind, length);
          add_checked_read(word_address, ~low);
        end
        run_checked(what);
      end

    // WINDOWS BETWEEN REGISTER ACCESSES
    for (int i = 0; i < 16; i++)
      case (i % 4)
        0:       mixed_address[i] = ADDR_BANK + 16'('h400 * (i / 4 % 2) + 8 * (11 * i % 63) + 4 * (i / 8 % 2));
        1:       mixed_address[i] = ADDR_BANK + 16'('h400 * (1 - i / 4 % 2) + 8 * (7 * i % 63) + 4 * (i / 8 % 2));
        2:       mixed_address[i] = ADDR_CAPTURE + 16'('h1000 * (i / 4 % 4) + 16 * (29 * i % 256) + 4 * (i / 4 % 4));
        default: mixed_address[i] = ADDR_PREAMBLE + 16'(8 * (64 * (i / 4 % 4) + 4 * (i / 4 % 3) + i / 4 % 4) + 4 * (i / 4 % 2));
      endcase
    reread_mixed(16, "windows from power-up");
  endtask

  // BUS PROTOCOL AND REGISTERS

  task automatic test_bus();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [15:0] address;
    int          falls;

    watchdog_cycles = 120_000;
    power_up();
    check_reset_values("after power-up");

    // READ-BACK OF RW REGISTERS
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      pattern = bit_index < 32 ? 32'h1 << bit_index : 32'h0;
      list_clear();
      list_add(1'b1, ADDR_IRQ_ENABLE, pattern);
      list_add(1'b1, ADDR_BURSTS, pattern);
      list_add(1'b1, ADDR_DIAG_LOAD, pattern);
      list_add(1'b0, ADDR_IRQ_ENABLE);
      list_add(1'b0, ADDR_BURSTS);
      list_add(1'b0, ADDR_DIAG_LOAD);
      run_expecting_okay("walking one");
      check(list_rdata[3][5:0] == pattern[5:0], $sformatf("IRQ_ENABLE reads %h after %h", list_rdata[3], pattern));
      check(list_rdata[4][7:0] == pattern[7:0], $sformatf("BURSTS reads %h after %h", list_rdata[4], pattern));
      check(list_rdata[5][15:0] == pattern[15:0], $sformatf("DIAG_LOAD reads %h after %h", list_rdata[5], pattern));
    end
    bus_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL after writing ones");
    bus_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after writing ones but bit 0");

    // HADDR[1:0] IGNORED
    bus_write(ADDR_DIAG_LOAD + 16'h3, 32'h0000_C3A5);
    expect_read(ADDR_DIAG_LOAD + 16'h1, 32'hFFFF, 32'hC3A5, "DIAG_LOAD at an unaligned address");
    expect_read(ADDR_ID + 16'h2, '1, ID_VALUE, "ID at an unaligned address");

    // READ-ONLY WRITES
    configure(8'h5A, 16'h1234, 5'h00);
    expect_error(1'b1, ADDR_ID, "write to ID");
    expect_error(1'b1, ADDR_STATUS, "write to STATUS");
    expect_error(1'b1, ADDR_SHORT_FRAMES, "write to SHORT_FRAMES");
    expect_error(1'b1, ADDR_DROPPED_FRAMES, "write to DROPPED_FRAMES");
    expect_error(1'b1, ADDR_SOLVE_INFO, "write to SOLVE_INFO");
    expect_error(1'b1, ADDR_TAPS, "write to TAPS 0");
    expect_error(1'b1, ADDR_TAPS + 16'h00BC, "write to TAPS 47");
    expect_error(1'b1, ADDR_BANK, "write to BANK");
    expect_error(1'b1, ADDR_BANK + 16'h07FC, "write to BANK");
    expect_error(1'b1, ADDR_CAPTURE, "write to CAPTURE");
    expect_error(1'b1, ADDR_CAPTURE + 16'h3FFC, "write to CAPTURE");
    check_reset_values_but_programmed();

    // SIZES OTHER THAN A WORD
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, ADDR_DIAG_LOAD, "write of a non-word size", 3'(size));
        expect_error(1'b0, ADDR_DIAG_LOAD, "read of a non-word size", 3'(size));
        expect_error(1'b1, ADDR_PREAMBLE + 16'h0104, "window write of a non-word size", 3'(size));
        expect_error(1'b0, ADDR_ID, "read of a non-word size", 3'(size));
      end
    check_reset_values_but_programmed();

    // UNMAPPED ADDRESSES
    foreach (UNMAPPED[i]) begin
      list_clear();
      list_add(1'b1, UNMAPPED[i], 32'hFFFF_FFFF);
      list_add(1'b0, UNMAPPED[i]);
      run_expecting_okay($sformatf("unmapped address %h", UNMAPPED[i]));
      check(list_rdata[1] == 32'h0, $sformatf("unmapped address %h reads %h", UNMAPPED[i], list_rdata[1]));
    end
    check_reset_values_but_programmed();

    // TRANSFERS NOT TAKEN
    list_clear();
    list_add(1'b1, ADDR_CTRL, 32'h1, 3'd2, 2'b00);
    list_add(1'b1, ADDR_CTRL, 32'h1, 3'd2, 2'b01);
    list_add(1'b1, ADDR_CTRL, 32'h1, 3'd2, 2'b10, 1'b0);
    list_add(1'b1, ADDR_CTRL, 32'h1, 3'd2, 2'b11, 1'b0);
    list_add(1'b0, ADDR_CTRL);
    run_expecting_okay("IDLE, BUSY and unselected transfers");
    check(list_rdata[4][0] == 1'b0, "CTRL written by a transfer that was not taken");
    not_taken_with_hready_low();
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL after a transfer with hready low");
    list_clear();
    list_add(1'b1, ADDR_IRQ_ENABLE, 32'h35, 3'd2, 2'b11);
    list_add(1'b0, ADDR_IRQ_ENABLE, 32'h0, 3'd2, 2'b11);
    run_expecting_okay("SEQ transfers");
    check(list_rdata[1][5:0] == 6'h35, $sformatf("IRQ_ENABLE reads %h after a SEQ write", list_rdata[1]));
    bus_write(ADDR_IRQ_ENABLE, 32'h0);

    // PIPELINED MIX
    list_clear();
    list_add(1'b1, ADDR_BURSTS, 32'h77);
    list_add(1'b1, ADDR_ID, 32'h0);
    list_add(1'b0, ADDR_BURSTS);
    list_add(1'b0, ADDR_BURSTS, 32'h0, 3'd1);
    list_add(1'b1, ADDR_DIAG_LOAD, 32'hF00D);
    list_add(1'b0, ADDR_DIAG_LOAD);
    list_add(1'b0, 16'h0400);
    list_add(1'b0, ADDR_ID);
    bus_run();
    check(list_resp[0] == RESP_OKAY && list_resp[1] == RESP_ERROR && list_resp[2] == RESP_OKAY &&
          list_resp[3] == RESP_ERROR && list_resp[4] == RESP_OKAY && list_resp[5] == RESP_OKAY &&
          list_resp[6] == RESP_OKAY && list_resp[7] == RESP_OKAY, "responses of a pipelined mix");
    check(list_rdata[2][7:0] == 8'h77 && list_rdata[5][15:0] == 16'hF00D && list_rdata[6] == 32'h0 && list_rdata[7] == ID_VALUE,
          "read data of a pipelined mix");

    // PREAMBLE HOLDING REGISTER
    list_clear();
    list_add(1'b1, ADDR_PREAMBLE + 16'h0100, 32'h1111_1111);
    list_add(1'b1, ADDR_PREAMBLE + 16'h0104, 32'h2222_2222);
    list_add(1'b1, ADDR_PREAMBLE + 16'h0100, 32'h3333_3333);
    list_add(1'b0, ADDR_PREAMBLE + 16'h0100);
    list_add(1'b0, ADDR_PREAMBLE + 16'h0104);
    list_add(1'b1, ADDR_PREAMBLE + 16'h010C, 32'h4444_4444);
    list_add(1'b0, ADDR_PREAMBLE + 16'h0108);
    list_add(1'b0, ADDR_PREAMBLE + 16'h010C);
    list_add(1'b1, ADDR_PREAMBLE + 16'h07FC, 32'h5555_5555);
    list_add(1'b0, ADDR_PREAMBLE + 16'h07F8);
    list_add(1'b0, ADDR_PREAMBLE + 16'h07FC);
    list_add(1'b0, ADDR_PREAMBLE + 16'h0100);
    run_expecting_okay("preamble halves");
    check(list_rdata[3] == 32'h1111_1111, $sformatf("low half reads %h, not the memory", list_rdata[3]));
    check(list_rdata[4] == 32'h2222_2222, $sformatf("high half reads %h", list_rdata[4]));
    check(list_rdata[6] == 32'h3333_3333 && list_rdata[7] == 32'h4444_4444,
          $sformatf("word 33 reads %h %h after a high-half write", list_rdata[7], list_rdata[6]));
    check(list_rdata[9] == 32'h3333_3333 && list_rdata[10] == 32'h5555_5555,
          $sformatf("word 255 reads %h %h after a high-half write", list_rdata[10], list_rdata[9]));
    check(list_rdata[11] == 32'h1111_1111, "word 32 changed by writes to other words");
    for (int word = 0; word < 256; word += 51) begin
      bus_write(ADDR_PREAMBLE + 16'(8 * word), 32'(word) * 32'h0101_0101);
      bus_write(ADDR_PREAMBLE + 16'(8 * word + 4), ~(32'(word) * 32'h0101_0101));
    end
    for (int word = 0; word < 256; word += 51) begin
      expect_read(ADDR_PREAMBLE + 16'(8 * word), '1, 32'(word) * 32'h0101_0101, "preamble low half");
      expect_read(ADDR_PREAMBLE + 16'(8 * word + 4), '1, ~(32'(word) * 32'h0101_0101), "preamble high half");
    end

    // STATUS AT A FRAME START
    // The frame start moves one clk cycle a round against a STATUS read, so some
    // read lands on the first cycle of capture and must show BUSY with CAPTURING.
    for (int offset = 0; offset < 16; offset++) begin
      bus_write(ADDR_CTRL, 32'h1);
      frame_random();
      driver_busy = 1'b1;
      fork
        begin
          wait_cycles(offset);
          send_frame(2);
        end
      join_none
      read_status(value);
      wait_driver();
      bus_write(ADDR_CTRL, 32'h0);
      wait_granted("disable after a frame start");
    end
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h0, "EVENTS after frame starts from idle");
    expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'h0, "SHORT_FRAMES after frame starts from idle");

    // EVENTS, INTERRUPT MASK AND A SWEEP NOT GRANTED
    configure(1, 0, 5'h0);
    bus_write(ADDR_CTRL, 32'h1);
    frame_random();
    send_frame(3);
    send_frame(256);
    wait_cycles(20);
    send_frame(5);
    expect_read(ADDR_STATUS, STATUS_FIELDS, status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING),
                "STATUS during a sweep");
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_SHORT_FRAME | 32'h1 << EVENT_DROPPED_FRAME, "EVENTS with two events");
    expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'h1, "SHORT_FRAMES");
    expect_read(ADDR_DROPPED_FRAMES, 32'hFFFF, 32'h1, "DROPPED_FRAMES");
    for (int mask = 0; mask < 64; mask++) begin
      bus_write(ADDR_IRQ_ENABLE, 32'(mask));
      wait_cycles(8);
      check(irq == |(mask[4:3]), $sformatf("irq is %b with IRQ_ENABLE %h and two events", irq, mask));
    end
    bus_write(ADDR_EVENTS, 32'h0000_0027);
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h18, "EVENTS after clearing other bits");
    bus_write(ADDR_EVENTS, 32'h1 << EVENT_SHORT_FRAME);
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h10, "EVENTS after clearing SHORT_FRAME");
    check_irq("irq with one event");
    bus_write(ADDR_CTRL, 32'h0);
    expect_read(ADDR_STATUS, STATUS_FIELDS, status_bit(STATUS_BUSY) | status_bit(STATUS_CORRELATING),
                "STATUS disabled during a sweep");
    windows_refused("window access disabled but busy");
    send_frame(5);
    expect_read(ADDR_DROPPED_FRAMES, 32'hFFFF, 32'h1, "DROPPED_FRAMES after a frame start while disabled");
    pulse_rst_n(8);
    first_transfers_after_rst_n("rst_n ending a sweep");
    check_reset_values("after rst_n during a sweep");

    // SHORT_FRAMES SATURATES
    // A clear of SHORT_FRAME meets a new restart on every cycle of the flood.
    bus_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_SHORT_FRAME);
    bus_write(ADDR_CTRL, 32'h1);
    driver_busy = 1'b1;
    fork
      flood_frames(65_540);
    join_none
    wait_cycles(100);
    falls = irq_falls;
    for (int i = 0; i < 4; i++) begin
      bus_write(ADDR_EVENTS, 32'h1 << EVENT_SHORT_FRAME);
      expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h1 << EVENT_SHORT_FRAME, "SHORT_FRAME after a clear that meets a set");
    end
    check(irq_falls == falls, "irq fell at a clear that met a set");
    wait_driver();
    expect_read(ADDR_SHORT_FRAMES, 32'hFFFF, 32'hFFFF, "SHORT_FRAMES saturates");
    bus_write(ADDR_CTRL, 32'h0);
    wait_granted("disable after the flood");
    bus_write(ADDR_EVENTS, EVENT_FIELDS);
    check_irq("irq after clearing");
  endtask

  // RW registers hold what test_bus programmed, all else its reset value.
  task automatic check_reset_values_but_programmed();
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL");
    expect_read(ADDR_IRQ_ENABLE, EVENT_FIELDS, 32'h0, "IRQ_ENABLE");
    expect_read(ADDR_BURSTS, 32'hFF, 32'h5A, "BURSTS");
    expect_read(ADDR_DIAG_LOAD, 32'hFFFF, 32'h1234, "DIAG_LOAD");
    expect_read(ADDR_EVENTS, EVENT_FIELDS, 32'h0, "EVENTS");
    expect_read(ADDR_STATUS, STATUS_FIELDS, status_bit(STATUS_GRANTED), "STATUS");
    expect_read(ADDR_ID, '1, ID_VALUE, "ID");
  endtask

  // A NONSEQ write that meets hready low for one edge and is then withdrawn.
  task automatic not_taken_with_hready_low();
    hclk_mid();
    hsel        = 1'b1;
    haddr       = ADDR_CTRL;
    htrans      = 2'b10;
    hwrite      = 1'b1;
    hsize       = 3'd2;
    hready_hold = 1'b1;
    hclk_mid();
    bus_idle();
    hready_hold = 1'b0;
    hwdata      = 32'h1;
    hclk_mid();
    check(hreadyout && !hresp, "the slave answers a transfer that met hready low");
  endtask

  // RESET ENTRY
  // The synchronizer asserts at once and two plain flip-flops follow, so the clk
  // logic sees reset from the second clk edge after rst_n falls and the tap
  // registers hold zero after the third.
  task automatic check_reset_entry(input string what);
    check(tap_data != '0, $sformatf("%s: the tap bus is zero before rst_n", what));
    bus_quiet_from = 64'h3FFF_FFFF_FFFF_FFFF;
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    wait_cycles(3);
    check(tap_data == '0 && !tap_load, $sformatf("%s: tap bus not cleared by the third clk edge after rst_n fell", what));
    wait_cycles(5);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    bus_quiet_from = cycle + 40;
    first_transfers_after_rst_n(what);
  endtask

  // WHOLE CASES

  // Counts and clears a SOLVE_FAIL event.
  int     solve_fails;
  longint last_fail_cycle;

  task automatic count_solve_fail();
    logic [31:0] events;
    bus_read(ADDR_EVENTS, events);
    if (events[EVENT_SOLVE_FAIL]) begin
      solve_fails++;
      last_fail_cycle = cycle;
      bus_write(ADDR_EVENTS, 32'h1 << EVENT_SOLVE_FAIL);
    end
  endtask

  task automatic test_case(input string name);
    int           windows;
    int           solves;
    longint       start;
    logic [31:0]  value;

    load_case(0, name);
    windows = int'(param(0, 0));
    solves  = int'(param(0, 6));
    watchdog_cycles = 20_000 + 45_000 * windows;
    power_up();
    load_preamble(0);
    configure(int'(param(0, 1)), int'(param(0, 2)), 5'h0);
    bus_write(ADDR_CTRL, 32'h1);

    solve_fails     = 0;
    last_fail_cycle = -1;
    for (int window = 0; window < windows; window++) begin
      if (window > 0) begin
        wait_correlator_idle("back-to-back frame");
        count_solve_fail();
      end
      frame_from_case(0, window);
      send_frame(256);
      check_window_saturated(0, window, name);
    end

    start = cycle;
    while (tap_loads + solve_fails < solves) begin
      wait_cycles(64);
      count_solve_fail();
      if (cycle - start > 60_000) begin
        fail($sformatf("%0d taps loaded and %0d solves failed, expected %0d solves", tap_loads, solve_fails, solves));
        break;
      end
    end
    wait_status(status_bit(STATUS_BUSY), 32'h0, 5_000, "last window");
    count_solve_fail();
    check(tap_loads + solve_fails == solves,
          $sformatf("%0d taps loaded and %0d solves failed, expected %0d solves", tap_loads, solve_fails, solves));

    if (param(0, 3) == 0) begin
      check(tap_loads > 0 && tap_load_cycle > last_fail_cycle, "the last solve did not load taps");
      check_taps(0, taps_loaded, "tap bus of the last solve");
      check_tap_registers(taps_loaded, "TAPS of the last solve");
      expect_read(ADDR_SOLVE_INFO, 32'h1F, param(0, 5), "SOLVE_INFO exponent");
    end else begin
      check(solve_fails > 0 && (tap_loads == 0 || last_fail_cycle > tap_load_cycle), "the last solve did not fail");
      expect_read(ADDR_SOLVE_INFO, 32'hF1F, param(0, 4) << 8 | param(0, 5), "SOLVE_INFO after a failing solve");
    end

    read_status(value);
    bus_write(ADDR_CTRL, 32'h0);
    wait_granted("disable at the end");
    check_bank(0, !value[STATUS_ACTIVE_BANK], 1'b0, "bank of the last solve");
    if (param(0, 3) == 0) check_reset_entry("rst_n after the last solve");
  endtask

  // MAIN

  initial begin
    int seed;

    errors          = 0;
    finished        = 1'b0;
    bank_words      = 63;
    tap_count       = 48;
    cycle           = 0;
    watchdog_cycles = 1_000_000;
    monitors_on     = 1'b0;
    irq_last        = 1'b0;
    irq_rises       = 0;
    irq_falls       = 0;
    tap_load_last   = 1'b0;
    tap_loads       = 0;
    tap_load_cycle  = 0;
    hold_taps       = 1'b0;
    rules_on        = 1'b0;
    rst_low_edges   = 0;
    rst_high_edges  = 0;
    rst_n_at_edge   = 1'b0;
    hreset_edges    = 0;
    frame_beats     = 0;
    window_end_count = 0;
    solve_must_fail = 1'b0;
    phase_on        = 1'b0;
    edge_take       = 1'b0;
    edge_hresetn    = 1'b0;
    driver_busy     = 1'b0;
    rst_pulse_busy  = 1'b0;
    rst_fall_cycle  = 0;
    rst_rise_cycle  = 0;
    hresetn_pulse_busy = 1'b0;
    bus_quiet_from  = 64'h3FFF_FFFF_FFFF_FFFF;
    last_beat_cycle = 0;
    rst_n           = 1'b0;
    hresetn         = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 16'h0;
    hready_hold     = 1'b0;
    hwdata          = 32'h0;
    haddr           = 16'h0;
    bus_idle();
    drive_beat(512'h0, 1'b0, 1'b0);

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    bus_trace = $test$plusargs("bus_trace");
    $display("TEST %s", test_name);

    case (test_name)
      "workload": test_workload();
      "sequence": test_sequence();
      "midreset": test_midreset();
      "resets":   test_resets();
      "bus":      test_bus();
      "handshake": test_handshake();
      "spacing":  test_spacing();
      "extreme":  test_case("extreme");
      "extreme_load": test_case("extreme_load");
      "saturate": test_case("saturate");
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    if (!finished) $display("TEST %s finished at cycle %0d", test_name, cycle);
    finish_bench();
  end

endmodule
