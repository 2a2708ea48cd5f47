// Control registers, memory-window access and the clk end of the AHB handshake.
module fogbow_regs
  import fogbow_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,
  output logic                reset,

  input  logic                req,
  input  logic                req_write,
  input  logic [13:0]         req_addr,
  input  logic [31:0]         req_wdata,
  output logic                ack,
  output logic                ack_error,
  output logic [31:0]         ack_rdata,
  output logic                clk_reset,
  output logic                irq_source,

  output logic                enable,
  output logic                bank_restart,
  output logic [7:0]          burst_count,
  output logic [15:0]         diag_load,

  input  logic                capture_busy,
  input  logic                correlate_busy,
  input  logic                accumulate_busy,
  input  logic                solve_busy,
  input  logic                active_bank,
  input  logic [7:0]          window_count,
  input  logic [4:0]          solve_exponent,
  input  logic [3:0]          fail_column,

  input  logic                ev_window_done,
  input  logic                ev_solve_done,
  input  logic                ev_solve_fail,
  input  logic                ev_short_frame,
  input  logic                ev_dropped_frame,
  input  logic                ev_saturated,

  output logic [13:0]         host_addr,
  output logic                host_write,
  output logic [31:0]         host_wdata,
  output logic                host_req_capture,
  output logic                host_req_preamble,
  output logic                host_req_bank,
  input  logic                host_done_capture,
  input  logic                host_done_preamble,
  input  logic                host_done_bank,
  input  logic [31:0]         host_rdata_capture,
  input  logic [31:0]         host_rdata_preamble,
  input  logic [31:0]         host_rdata_bank,

  output logic [5:0]          tap_read_index,
  input  logic [TAP_BITS-1:0] tap_read_value
);

  localparam logic [31:0] IDENTIFICATION = 32'h4642_4951;

  // Register word addresses (haddr[15:2])
  localparam logic [3:0] ADDRESS_ID             = 4'd0;
  localparam logic [3:0] ADDRESS_CTRL           = 4'd1;
  localparam logic [3:0] ADDRESS_STATUS         = 4'd2;
  localparam logic [3:0] ADDRESS_EVENTS         = 4'd3;
  localparam logic [3:0] ADDRESS_IRQ_ENABLE     = 4'd4;
  localparam logic [3:0] ADDRESS_BURSTS         = 4'd5;
  localparam logic [3:0] ADDRESS_DIAG_LOAD      = 4'd6;
  localparam logic [3:0] ADDRESS_SHORT_FRAMES   = 4'd7;
  localparam logic [3:0] ADDRESS_DROPPED_FRAMES = 4'd8;
  localparam logic [3:0] ADDRESS_SOLVE_INFO     = 4'd9;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    REGISTER,
    WINDOW,
    REPLY
  } access_state_t;

  access_state_t access_state;

  logic        reset_stage;
  logic        access_clock;
  logic [13:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        dropped;
  logic        reply_load;
  logic        reply_clock;
  logic        reply_valid;
  logic [31:0] read_data;
  logic        read_only;
  logic        access_error;
  logic [31:0] window_rdata;
  logic        window_done;
  logic        window_go;
  logic        request_preamble;
  logic        request_bank;
  logic        request_capture;

  logic        preamble_hit;
  logic        bank_hit;
  logic        capture_hit;
  logic        window_hit;
  logic        register_hit;
  logic        tap_hit;
  logic [3:0]  register_index;

  logic        register_write;
  logic        write_ctrl;
  logic        write_events;
  logic        write_irq_enable;
  logic        write_bursts;
  logic        write_diag_load;

  logic        busy_now;
  logic        busy_last;
  logic        busy;
  logic        granted;

  logic [5:0]  events;
  logic [5:0]  event_set;
  logic [5:0]  event_clear;
  logic [5:0]  events_next;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_enable_next;
  logic        irq_enable_clock;
  logic        bursts_clock;
  logic        diag_load_clock;
  logic [15:0] short_frames;
  logic [15:0] dropped_frames;
  logic        short_frames_clock;
  logic        dropped_frames_clock;
  logic [TAP_BITS-1:0] tap_value;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    reset_stage <= !rst_sync_n;
    reset <= reset_stage;
  end

  assign clk_reset = reset;

  // ACCESS REGISTERS
  // The request fields are copied while idle and then held, so a request that
  // the hclk side drops in a reset of its own never changes an access under way.
  fogbow_clock_gate #(
    .DRIVE(5)
  ) u_access_gate (
    .clk         (clk),
    .enable      (access_state == IDLE),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_addr <= req_addr;
    access_write <= req_write;
    access_wdata <= req_wdata;
  end

  assign host_addr = access_addr;
  assign host_write = access_write;
  assign host_wdata = access_wdata;

  // ADDRESS DECODE
  assign preamble_hit = access_addr[13:9] == 5'b00010;
  assign bank_hit = access_addr[13:9] == 5'b00100;
  assign capture_hit = access_addr[13:12] == 2'b01;
  assign window_hit = preamble_hit || bank_hit || capture_hit;
  assign register_index = access_addr[3:0];
  assign register_hit = access_addr[13:4] == '0 && register_index <= ADDRESS_SOLVE_INFO;
  assign tap_hit = access_addr[13:6] == 8'h01 && access_addr[5:4] != 2'b11;

  // A window access starts on the edge that first sees req, so its address is
  // decoded straight from req_addr.
  assign request_preamble = req_addr[13:9] == 5'b00010;
  assign request_bank = req_addr[13:9] == 5'b00100;
  assign request_capture = req_addr[13:12] == 2'b01;

  // GRANT
  // BUSY is stretched by one cycle to bridge a handover between two units, such
  // as a result set that is valid before accumulate_busy rises.
  assign busy_now = capture_busy || correlate_busy || accumulate_busy || solve_busy || ev_solve_done;

  always_ff @(posedge clk) begin
    busy_last <= busy_now;
  end

  assign busy = busy_now || busy_last;
  assign granted = !enable && !busy;
  assign window_go = granted && (request_preamble || ((request_bank || request_capture) && !req_write));

  // HANDSHAKE
  assign window_done = (preamble_hit && host_done_preamble) || (bank_hit && host_done_bank) || (capture_hit && host_done_capture);
  assign reply_load = access_state == REGISTER || (access_state == WINDOW && window_done);

  // A request that fell during the access belongs to a transfer that the hclk
  // side has dropped, so its access completes without an acknowledge.
  assign reply_valid = req && !dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= IDLE;
    end else begin
      case (access_state)
        IDLE: begin
          if (req && window_go) begin
            access_state <= WINDOW;
          end else if (req) begin
            access_state <= LOOKUP;
          end
        end

        // tap_value is loaded in this cycle for a TAPS read.
        LOOKUP: begin
          access_state <= REGISTER;
        end

        REGISTER: begin
          if (reply_valid) begin
            access_state <= REPLY;
          end else begin
            access_state <= IDLE;
          end
        end

        WINDOW: begin
          if (window_done && reply_valid) begin
            access_state <= REPLY;
          end else if (window_done) begin
            access_state <= IDLE;
          end
        end

        REPLY: begin
          if (!req) begin
            access_state <= IDLE;
          end
        end

        default: begin
          access_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || access_state == IDLE || access_state == REPLY) begin
      dropped <= 1'b0;
    end else if (!req) begin
      dropped <= 1'b1;
    end
  end

  // ack is cleared from the first reset stage so that it is low whenever clk_reset is high.
  always_ff @(posedge clk) begin
    if (reset || reset_stage) begin
      ack <= 1'b0;
    end else if (reply_load) begin
      ack <= reply_valid;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  // HOST PORTS
  always_ff @(posedge clk) begin
    if (reset) begin
      host_req_capture <= 1'b0;
      host_req_preamble <= 1'b0;
      host_req_bank <= 1'b0;
    end else begin
      host_req_capture <= access_state == IDLE && req && request_capture && window_go;
      host_req_preamble <= access_state == IDLE && req && request_preamble && window_go;
      host_req_bank <= access_state == IDLE && req && request_bank && window_go;
    end
  end

  always_comb begin
    window_rdata = host_rdata_capture;
    if (preamble_hit) begin
      window_rdata = host_rdata_preamble;
    end else if (bank_hit) begin
      window_rdata = host_rdata_bank;
    end
  end

  // REPLY
  fogbow_clock_gate #(
    .DRIVE(3)
  ) u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gated_clk   (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    if (access_state == REGISTER) begin
      ack_rdata <= read_data;
      ack_error <= access_error;
    end else begin
      ack_rdata <= window_rdata;
      ack_error <= 1'b0;
    end
  end

  // REGISTER WRITES
  assign register_write = access_state == REGISTER && access_write && register_hit;
  assign write_ctrl = register_write && register_index == ADDRESS_CTRL;
  assign write_events = register_write && register_index == ADDRESS_EVENTS;
  assign write_irq_enable = register_write && register_index == ADDRESS_IRQ_ENABLE;
  assign write_bursts = register_write && register_index == ADDRESS_BURSTS;
  assign write_diag_load = register_write && register_index == ADDRESS_DIAG_LOAD;

  // A window access reaches REGISTER only when it is refused.
  always_comb begin
    read_only = tap_hit;
    if (register_hit) begin
      case (register_index)
        ADDRESS_CTRL, ADDRESS_EVENTS, ADDRESS_IRQ_ENABLE, ADDRESS_BURSTS, ADDRESS_DIAG_LOAD: read_only = 1'b0;
        default: read_only = 1'b1;
      endcase
    end
  end

  assign access_error = window_hit || (access_write && read_only);

  // CTRL
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      bank_restart <= 1'b0;
    end else begin
      bank_restart <= write_ctrl && access_wdata[0] && !enable && !busy;
      if (write_ctrl) begin
        enable <= access_wdata[0];
      end
    end
  end

  // PROGRAMMING REGISTERS
  fogbow_clock_gate #(
    .DRIVE(1)
  ) u_bursts_gate (
    .clk         (clk),
    .enable      (write_bursts || reset),
    .test_enable (scan_en),
    .gated_clk   (bursts_clock)
  );

  always_ff @(posedge bursts_clock) begin
    if (reset) begin
      burst_count <= 8'd1;
    end else begin
      burst_count <= access_wdata[7:0];
    end
  end

  fogbow_clock_gate #(
    .DRIVE(2)
  ) u_diag_load_gate (
    .clk         (clk),
    .enable      (write_diag_load || reset),
    .test_enable (scan_en),
    .gated_clk   (diag_load_clock)
  );

  always_ff @(posedge diag_load_clock) begin
    if (reset) begin
      diag_load <= '0;
    end else begin
      diag_load <= access_wdata[15:0];
    end
  end

  fogbow_clock_gate #(
    .DRIVE(1)
  ) u_irq_enable_gate (
    .clk         (clk),
    .enable      (write_irq_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock) begin
    if (reset) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= access_wdata[5:0];
    end
  end

  // EVENTS
  assign event_set = {ev_saturated, ev_dropped_frame, ev_short_frame, ev_solve_fail, ev_solve_done, ev_window_done};
  assign event_clear = write_events ? access_wdata[5:0] : 6'd0;
  assign events_next = (events & ~event_clear) | event_set;
  assign irq_enable_next = write_irq_enable ? access_wdata[5:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
      irq_source <= 1'b0;
    end else begin
      events <= events_next;
      irq_source <= |(events_next & irq_enable_next);
    end
  end

  // FRAME COUNTERS
  fogbow_clock_gate #(
    .DRIVE(2)
  ) u_short_frames_gate (
    .clk         (clk),
    .enable      ((ev_short_frame && short_frames != 16'hFFFF) || reset),
    .test_enable (scan_en),
    .gated_clk   (short_frames_clock)
  );

  always_ff @(posedge short_frames_clock) begin
    if (reset) begin
      short_frames <= '0;
    end else begin
      short_frames <= short_frames + 16'd1;
    end
  end

  fogbow_clock_gate #(
    .DRIVE(2)
  ) u_dropped_frames_gate (
    .clk         (clk),
    .enable      ((ev_dropped_frame && dropped_frames != 16'hFFFF) || reset),
    .test_enable (scan_en),
    .gated_clk   (dropped_frames_clock)
  );

  always_ff @(posedge dropped_frames_clock) begin
    if (reset) begin
      dropped_frames <= '0;
    end else begin
      dropped_frames <= dropped_frames + 16'd1;
    end
  end

  // TAP READ
  assign tap_read_index = access_addr[5:0];

  always_ff @(posedge clk) begin
    tap_value <= tap_read_value;
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    if (tap_hit) begin
      read_data = {{(32 - TAP_BITS){tap_value[TAP_BITS-1]}}, tap_value};
    end else if (register_hit) begin
      case (register_index)
        ADDRESS_ID:             read_data = IDENTIFICATION;
        ADDRESS_CTRL:           read_data[0] = enable;
        ADDRESS_STATUS:         read_data = {16'd0, window_count, 2'd0, granted, active_bank, solve_busy, correlate_busy, capture_busy, busy};
        ADDRESS_EVENTS:         read_data[5:0] = events;
        ADDRESS_IRQ_ENABLE:     read_data[5:0] = irq_enable;
        ADDRESS_BURSTS:         read_data[7:0] = burst_count;
        ADDRESS_DIAG_LOAD:      read_data[15:0] = diag_load;
        ADDRESS_SHORT_FRAMES:   read_data[15:0] = short_frames;
        ADDRESS_DROPPED_FRAMES: read_data[15:0] = dropped_frames;
        ADDRESS_SOLVE_INFO:     read_data = {20'd0, fail_column, 3'd0, solve_exponent};
        default:                read_data = '0;
      endcase
    end
  end

  // ASSERTIONS
  // Checks start three cycles after reset, so that no $past value reaches back
  // into reset or the unknown state before it.
  // Fogbow-IQC plan, Clocks, resets and modes
  a_ack_after_request: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && $rose(ack) |-> $past(req) && $past(req, 2) && $past(req, 3))
    else $error("acknowledge without a request held through the access");

  a_ack_held: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && $past(ack && req && !reset_stage) |-> ack)
    else $error("acknowledge dropped while the request is high");

  a_no_ack_in_reset: assert property (@(posedge clk)
    $past(reset_stage) || $past(reset) |-> !ack)
    else $error("acknowledge high while the clk domain is in reset");

  a_one_access_per_request: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && access_state != IDLE && $past(access_state == IDLE) |-> $past(req && !ack))
    else $error("access started without a new request");

  a_reply_held: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && ack && $past(ack) |-> $stable(ack_rdata) && $stable(ack_error))
    else $error("reply changed while it waits");

  a_access_gate_idle: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && u_access_gate.enable |-> !ack && !$past(req && !ack && u_access_gate.enable))
    else $error("access registers clocked during an access");

  a_reply_gate_on_reply: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && $past(u_reply_gate.enable && req && !ack) && $past(req, 2) |-> ack)
    else $error("reply register clocked outside the reply of an access");

  // Fogbow-IQC interface, Memory windows
  a_one_bank_read: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && host_req_bank |-> !ack && !$past(host_req_bank))
    else $error("bank read repeated for one request");

  a_one_capture_read: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && host_req_capture |-> !ack && !$past(host_req_capture))
    else $error("capture read repeated for one request");

  a_one_preamble_access: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && host_req_preamble |-> !ack && !$past(host_req_preamble))
    else $error("preamble access repeated for one request");

  a_window_granted: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && (host_req_bank || host_req_capture || host_req_preamble)
    |-> $past(!enable && !capture_busy && !correlate_busy && !accumulate_busy && !solve_busy && !ev_solve_done))
    else $error("memory window accessed while not granted");

  a_window_read_only: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && (host_req_bank || host_req_capture) |-> !host_write)
    else $error("write issued to the bank or capture window");

  a_window_reply_after_done: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && $rose(ack) && !ack_error
      && (host_addr[13:9] == 5'b00010 || host_addr[13:9] == 5'b00100 || host_addr[13:12] == 2'b01)
    |-> $past(host_done_preamble || host_done_bank || host_done_capture))
    else $error("window access answered OKAY without a memory access");

  // Fogbow-IQC interface, Registers
  a_bursts_write: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && u_bursts_gate.enable |-> host_write && host_addr == 14'd5 && !ack && !$past(u_bursts_gate.enable))
    else $error("BURSTS clocked outside a write to it");

  a_diag_load_write: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && u_diag_load_gate.enable |-> host_write && host_addr == 14'd6 && !ack && !$past(u_diag_load_gate.enable))
    else $error("DIAG_LOAD clocked outside a write to it");

  a_irq_enable_write: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && u_irq_enable_gate.enable |-> host_write && host_addr == 14'd4 && !ack && !$past(u_irq_enable_gate.enable))
    else $error("IRQ_ENABLE clocked outside a write to it");

  a_short_frames_count: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && u_short_frames_gate.enable |-> ev_short_frame)
    else $error("SHORT_FRAMES clocked without a short frame");

  a_dropped_frames_count: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) && u_dropped_frames_gate.enable |-> ev_dropped_frame)
    else $error("DROPPED_FRAMES clocked without a dropped frame");

  a_event_set_wins: assert property (@(posedge clk) disable iff (reset)
    $past(!reset, 3) |-> ($past({ev_saturated, ev_dropped_frame, ev_short_frame, ev_solve_fail, ev_solve_done, ev_window_done}) & ~events) == 6'd0)
    else $error("event bit not set by its event");

  // Fogbow-IQC plan, Clocks, resets and modes
  a_gates_open_in_reset: assert property (@(posedge clk)
    reset |-> u_bursts_gate.enable && u_diag_load_gate.enable && u_irq_enable_gate.enable
              && u_short_frames_gate.enable && u_dropped_frames_gate.enable)
    else $error("clock gate closed while its registers reset");

  a_reset_values: assert property (@(posedge clk)
    $past(reset) |-> !enable && !bank_restart && !irq_source && events == 6'd0 && irq_enable == 6'd0
                     && burst_count == 8'd1 && diag_load == 16'd0 && short_frames == 16'd0 && dropped_frames == 16'd0)
    else $error("control register not at its reset value");

endmodule
