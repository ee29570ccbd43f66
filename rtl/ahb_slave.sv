// AHB-Lite slave with the bus-side registers and the hclk end of the
// register access handshake. A dsp-side access holds hreadyout low while its
// request crosses to dsp_clk, and ends in ERROR at once if its domain is in
// reset, when the dsp side answers it with an error, or after 64 cycles
// without an answer. A timed-out request stays on the handshake until the dsp
// side answers it, and dsp-side accesses end in ERROR at once until then.
`default_nettype none

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // domain resets synchronized to hclk
  input  logic        dsp_reset_n,
  input  logic        input_reset_n,

  // events, one hclk cycle each
  input  logic        event_lock_gained,
  input  logic        event_lock_lost,
  input  logic        event_slip,
  input  logic        event_out_overrun,
  input  logic        event_fifo_overrun,

  // dsp clock mux
  output logic        family,
  input  logic        pll48_on,
  input  logic        pll44_on,
  input  logic        pll48_blocked,
  input  logic        pll44_blocked,

  // handshake to dsp_port
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h41535243;

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_IRQ_STATUS = 3'd1;
  localparam logic [2:0] WORD_IRQ_ENABLE = 3'd2;
  localparam logic [2:0] WORD_CLOCK_CTRL = 3'd3;
  localparam logic [2:0] WORD_BUS_STATUS = 3'd4;

  localparam logic [11:0] WORD_DSP_FIRST = 12'h040;
  localparam logic [11:0] WORD_DSP_LAST = 12'h048;
  localparam logic [11:0] WORD_INPUT_CTRL = 12'h041;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_ERROR,
    PHASE_LAST_ERROR
  } phase_t;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_DRAIN,
    HANDSHAKE_QUEUED
  } handshake_t;

  phase_t phase;
  handshake_t handshake;

  logic transfer;
  logic [11:0] word;
  logic bus_register;
  logic dsp_register;
  logic coefficient;
  logic malformed;
  logic refused;

  logic dsp_ready;
  logic input_ready;
  logic write_pending;
  logic [2:0] write_word;
  logic read_pending;
  logic [2:0] read_word;
  logic [31:0] response_hold;
  logic access_write;
  logic [11:0] access_address;
  logic issued;
  logic [5:0] wait_count;
  logic launch;
  logic complete;
  logic timeout;
  logic stale;

  logic acknowledge_seen;
  logic pll48_on_seen;
  logic pll44_on_seen;
  logic pll48_blocked_seen;
  logic pll44_blocked_seen;
  logic [1:0] active_branch;

  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] events;
  logic [5:0] irq_clear;
  logic [31:0] bus_status;
  logic [31:0] bus_read_data;

  // Address decode
  assign transfer = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign word = haddr[13:2];
  assign bus_register = (haddr[13:5] == 9'd0) && (haddr[4:2] <= WORD_BUS_STATUS);
  assign dsp_register = (word >= WORD_DSP_FIRST) && (word <= WORD_DSP_LAST);
  assign coefficient = haddr[13];
  assign malformed = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !(bus_register || dsp_register || coefficient);

  // A domain in reset refuses its registers, and CLOCK_CTRL refuses writes
  // while dsp_rst_n holds the family flop
  always_comb begin
    if (bus_register) begin
      refused = hwrite && (haddr[4:2] == WORD_CLOCK_CTRL) && !dsp_ready;
    end else begin
      refused = stale || !dsp_ready || ((word == WORD_INPUT_CTRL) && !input_ready);
    end
  end

  // Domain resets as seen by the transfer logic, one cycle after the
  // synchronizers release them, so the handshake is already running
  always_ff @(posedge hclk or negedge dsp_reset_n) begin
    if (!dsp_reset_n) begin
      dsp_ready <= 1'b0;
    end else begin
      dsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge input_reset_n) begin
    if (!input_reset_n) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= 1'b1;
    end
  end

  // Status from the other domains
  sync_bit u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (dsp_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_bit u_sync_pll48_on (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (pll48_on),
    .q     (pll48_on_seen)
  );

  sync_bit u_sync_pll44_on (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (pll44_on),
    .q     (pll44_on_seen)
  );

  sync_bit u_sync_pll48_blocked (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (pll48_blocked),
    .q     (pll48_blocked_seen)
  );

  sync_bit u_sync_pll44_blocked (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (pll44_blocked),
    .q     (pll44_blocked_seen)
  );

  always_comb begin
    if (pll48_on_seen && !pll48_blocked_seen) begin
      active_branch = 2'd1;
    end else if (pll44_on_seen && !pll44_blocked_seen) begin
      active_branch = 2'd2;
    end else begin
      active_branch = 2'd0;
    end
  end

  assign bus_status = {27'd0, active_branch, stale, !input_ready, !dsp_ready};

  // Bus-side reads are answered from the registers during the data phase, so
  // a read right behind a write sees the written value
  always_comb begin
    case (read_word)
      WORD_ID: bus_read_data = ID_VALUE;
      WORD_IRQ_STATUS: bus_read_data = {26'd0, irq_status};
      WORD_IRQ_ENABLE: bus_read_data = {26'd0, irq_enable};
      WORD_CLOCK_CTRL: bus_read_data = {31'd0, family};
      default: bus_read_data = bus_status;
    endcase
  end

  assign hrdata = read_pending ? bus_read_data : response_hold;

  // Transfers
  assign launch = (phase == PHASE_WAIT) && !issued && (handshake == HANDSHAKE_IDLE || handshake == HANDSHAKE_DRAIN);
  assign complete = (phase == PHASE_WAIT) && issued && (handshake == HANDSHAKE_REQUEST) && acknowledge_seen;
  assign timeout = (phase == PHASE_WAIT) && dsp_ready && !complete && (wait_count == 6'd63);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      response_hold <= '0;
      write_pending <= 1'b0;
      write_word <= '0;
      read_pending <= 1'b0;
      read_word <= '0;
      access_write <= 1'b0;
      access_address <= '0;
      issued <= 1'b0;
      wait_count <= '0;
    end else begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;

      case (phase)
        PHASE_WAIT: begin
          wait_count <= wait_count + 6'd1;
          if (launch) begin
            issued <= 1'b1;
          end
          if (complete && !response_error) begin
            phase <= PHASE_IDLE;
            hreadyout <= 1'b1;
            response_hold <= response_rdata;
          end else if (complete || timeout || !dsp_ready) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end
        end

        PHASE_ERROR: begin
          phase <= PHASE_LAST_ERROR;
          hreadyout <= 1'b1;
        end

        default: begin
          phase <= PHASE_IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer) begin
            if (malformed || refused) begin
              phase <= PHASE_ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (!bus_register) begin
              phase <= PHASE_WAIT;
              hreadyout <= 1'b0;
              access_write <= hwrite;
              access_address <= word;
              issued <= 1'b0;
              wait_count <= '0;
            end else begin
              write_pending <= hwrite;
              write_word <= haddr[4:2];
              read_pending <= !hwrite;
              read_word <= haddr[4:2];
            end
          end
        end
      endcase
    end
  end

  // Handshake, cleared only by a reset of the dsp side, so that a request
  // already handed over is never replaced before the dsp side lets go of it.
  // A new request may be loaded while the last acknowledge is still high, and
  // it is raised once that acknowledge has fallen.
  always_ff @(posedge hclk or negedge dsp_reset_n) begin
    if (!dsp_reset_n) begin
      handshake <= HANDSHAKE_IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else begin
      if (launch) begin
        request_write <= access_write;
        request_address <= access_address;
        request_wdata <= hwdata;
      end

      case (handshake)
        HANDSHAKE_IDLE: begin
          if (launch) begin
            handshake <= HANDSHAKE_REQUEST;
            request <= 1'b1;
          end
        end

        HANDSHAKE_REQUEST: begin
          if (acknowledge_seen) begin
            handshake <= HANDSHAKE_DRAIN;
            request <= 1'b0;
          end
        end

        HANDSHAKE_DRAIN: begin
          if (!acknowledge_seen) begin
            handshake <= launch ? HANDSHAKE_REQUEST : HANDSHAKE_IDLE;
            request <= launch;
          end else if (launch) begin
            handshake <= HANDSHAKE_QUEUED;
          end
        end

        default: begin
          if (!acknowledge_seen) begin
            handshake <= HANDSHAKE_REQUEST;
            request <= 1'b1;
          end
        end
      endcase
    end
  end

  // Bus-side registers
  assign events = {event_fifo_overrun, event_out_overrun, timeout, event_slip, event_lock_lost, event_lock_gained};
  assign irq_clear = (write_pending && write_word == WORD_IRQ_STATUS) ? hwdata[5:0] : 6'd0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      stale <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (timeout) begin
        stale <= 1'b1;
      end else if (handshake == HANDSHAKE_IDLE) begin
        stale <= 1'b0;
      end

      irq_status <= (irq_status & ~irq_clear) | events;
      if (write_pending && write_word == WORD_IRQ_ENABLE) begin
        irq_enable <= hwdata[5:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge hclk or negedge dsp_reset_n) begin
    if (!dsp_reset_n) begin
      family <= 1'b0;
    end else if (write_pending && write_word == WORD_CLOCK_CTRL) begin
      family <= hwdata[0];
    end
  end

endmodule

`default_nettype wire
