// AHB-Lite slave that passes each word transfer to the clk domain.
module fogbow_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        clk_reset,
  input  logic        irq_source
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    WAIT_ACK_LOW,
    REQUEST,
    ERROR_FIRST
  } phase_t;

  phase_t phase;
  logic   hresetn_stage;
  logic   hresetn_synchronized;
  logic   hreset;
  logic   take;
  logic   size_ok;

  // RESET
  always_ff @(posedge hclk) begin
    hresetn_stage <= hresetn;
    hresetn_synchronized <= hresetn_stage;
  end

  // hresetn may fall at any time, so assertion waits for the synchronized copy.
  // The master releases it on an hclk edge, so release follows the pin directly.
  assign hreset = !hresetn && !hresetn_synchronized;

  // ADDRESS PHASE
  assign take = hsel && htrans[1] && hready;
  assign size_ok = hsize == 3'd2;

  always_ff @(posedge hclk) begin
    if (phase == IDLE && take) begin
      req_addr <= haddr[15:2];
      req_write <= hwrite;
    end
  end

  // WRITE DATA
  // A master in reset no longer drives the write data.
  always_ff @(posedge hclk) begin
    if (phase == WRITE_DATA && hresetn) begin
      req_wdata <= hwdata;
    end
  end

  // TRANSFER CONTROL
  always_ff @(posedge hclk) begin
    if (hreset) begin
      phase <= IDLE;
      req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else if (!hresetn) begin
      // hresetn low ahead of hreset: the transfer is dropped and no request is raised.
      phase <= IDLE;
      req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (take && (!size_ok || clk_reset)) begin
            phase <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (take && hwrite) begin
            phase <= WRITE_DATA;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (take && !ack) begin
            phase <= REQUEST;
            req <= 1'b1;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (take) begin
            phase <= WAIT_ACK_LOW;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end

        WRITE_DATA, WAIT_ACK_LOW: begin
          if (clk_reset) begin
            phase <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!ack) begin
            phase <= REQUEST;
            req <= 1'b1;
          end else begin
            phase <= WAIT_ACK_LOW;
          end
        end

        // A reset of the clk domain ends the wait even when ack arrives in the same cycle.
        REQUEST: begin
          if (clk_reset) begin
            phase <= ERROR_FIRST;
            req <= 1'b0;
            hresp <= 1'b1;
          end else if (ack && ack_error) begin
            phase <= ERROR_FIRST;
            req <= 1'b0;
            hresp <= 1'b1;
          end else if (ack) begin
            phase <= IDLE;
            req <= 1'b0;
            hreadyout <= 1'b1;
            hrdata <= ack_rdata;
          end
        end

        ERROR_FIRST: begin
          phase <= IDLE;
          hreadyout <= 1'b1;
        end

        default: begin
          phase <= IDLE;
          req <= 1'b0;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // INTERRUPT
  always_ff @(posedge hclk) begin
    if (hreset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_source;
    end
  end

  // ASSERTIONS
  // Fogbow-IQC interface, AHB-Lite slave
  a_idle_okay: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    $past(hreadyout && !take) |-> hreadyout && !hresp)
    else $error("no zero-wait OKAY outside a transfer");

  a_taken_waits: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    $past(take) |-> !hreadyout)
    else $error("taken transfer inserted no wait state");

  a_error_second: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    $past(hresp && !hreadyout) |-> hresp && hreadyout)
    else $error("first ERROR cycle not followed by the second");

  a_error_first: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    hresp && hreadyout |-> $past(hresp && !hreadyout))
    else $error("ERROR completion without its first cycle");

  a_error_size: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    $past(take && hsize != 3'd2) |-> hresp && !hreadyout)
    else $error("transfer of a size other than a word not refused");

  a_error_taken_in_clk_reset: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    $past(take && clk_reset) |-> hresp && !hreadyout)
    else $error("transfer taken while the clk domain is in reset not refused");

  a_error_wait_in_clk_reset: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    $past(!hreadyout && clk_reset) |-> hresp)
    else $error("waiting transfer not ended with ERROR by a clk-domain reset");

  a_okay_after_ack: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    hreadyout && !hresp && $past(!hreadyout) |-> $past(ack && !ack_error))
    else $error("OKAY without an acknowledge from the clk domain");

  a_error_read_only: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    hreadyout && $past(!hreadyout) && req_write
      && (req_addr inside {14'd0, 14'd2, 14'd7, 14'd8, 14'd9} || (req_addr >= 14'h40 && req_addr <= 14'h6F)
          || req_addr[13:9] == 5'b00100 || req_addr[13:12] == 2'b01)
    |-> hresp)
    else $error("write to a read-only register or window not refused");

  a_rdata_held: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    !$stable(hrdata) |-> hreadyout && !hresp)
    else $error("hrdata changed outside an OKAY completion");

  // Fogbow-IQC plan, Clocks, resets and modes
  a_request_held: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    $past(req && !ack && !clk_reset) |-> req)
    else $error("request withdrawn before its acknowledge");

  a_request_after_ack_low: assert property (@(posedge hclk) disable iff (hreset || !hresetn)
    $rose(req) |-> !$past(ack) && !hreadyout)
    else $error("request raised while the acknowledge is high or no transfer waits");

  a_no_request_in_hresetn: assert property (@(posedge hclk)
    !hresetn |=> !req && phase == IDLE)
    else $error("request raised or transfer kept at an hclk edge that sees hresetn low");

  a_hreset_clears: assert property (@(posedge hclk)
    $past(hreset) |-> !req && hreadyout && !hresp && hrdata == '0 && !irq)
    else $error("AHB state, request, reply or irq register not cleared by hresetn");

endmodule
