`default_nettype none

// Dsp-side registers behind the bus handshake. Register accesses answer in the
// next cycle; table accesses are passed to the polyphase unit, which answers
// when a coefficient bank is free. PERF holds the largest MAC cycle count and
// latency of a channel-sample since it was last written.
module dsp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_rst_n,

  // request from the bus side
  input  logic        req,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp,
  output logic        resp_error,
  output logic [31:0] resp_rdata,

  // table access
  output logic        coef_req,
  output logic        coef_write,
  output logic [10:0] coef_index,
  output logic [31:0] coef_wdata,
  input  logic        coef_done,
  input  logic [31:0] coef_rdata,

  // settings
  output logic        port_enable,
  output logic        table_valid,
  output logic        manual,
  output logic        source_select,
  output logic [31:0] ratio,
  output logic [19:0] loop_ctrl,

  // status
  input  logic        locked,
  input  logic        restarting,
  input  logic        source_switching,
  input  logic        source_active,
  input  logic        family_active,
  input  logic [31:0] ratio_now,
  input  logic [31:0] nco_load,
  input  logic [9:0]  frame_count,

  // monitor
  input  logic        mac_count_valid,
  input  logic [7:0]  mac_count,
  input  logic        latency_valid,
  input  logic [7:0]  latency,
  input  logic        muted
);

  // acquisition kp 11, ki 15; tracking kp 17, ki 26
  localparam logic [19:0] LOOP_CTRL_RESET = 20'hd45eb;

  localparam logic [3:0] DSP_CTRL = 4'h0;
  localparam logic [3:0] INPUT_CTRL = 4'h1;
  localparam logic [3:0] RATIO = 4'h2;
  localparam logic [3:0] LOOP_CTRL = 4'h3;
  localparam logic [3:0] STATUS = 4'h4;
  localparam logic [3:0] RATIO_NOW = 4'h5;
  localparam logic [3:0] NCO_LOAD = 4'h6;
  localparam logic [3:0] FRAME_COUNT = 4'h7;
  localparam logic [3:0] PERF = 4'h8;

  logic       port_enable_q;
  logic       family_change;
  logic       table_access;
  logic       register_write;
  logic [3:0] register;
  logic       family_q;
  logic [7:0] mac_max;
  logic [7:0] latency_max;

  // word addresses 0x40..0x48 are registers, 0x800..0xfff the table
  assign table_access = req_addr[11];
  assign register = req_addr[3:0];
  assign register_write = req & req_write & ~table_access;

  // PORT_EN drops in the very cycle the new family shows, and the buffer with it
  assign family_change = family_active != family_q;
  assign port_enable = port_enable_q & ~family_change;

  // DSP_CTRL, RATIO, LOOP_CTRL; a change of the active family clears PORT_EN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= 1'b0;
      table_valid <= 1'b0;
      manual <= 1'b0;
      ratio <= 32'd0;
      loop_ctrl <= LOOP_CTRL_RESET;
      family_q <= 1'b0;
    end else begin
      family_q <= family_active;
      if (register_write & (register == DSP_CTRL)) begin
        port_enable_q <= req_wdata[0];
        table_valid <= req_wdata[1];
        manual <= req_wdata[2];
      end
      if (family_change) begin
        port_enable_q <= 1'b0;
      end
      if (register_write & (register == RATIO)) begin
        ratio <= req_wdata;
      end
      if (register_write & (register == LOOP_CTRL)) begin
        loop_ctrl <= req_wdata[19:0];
      end
    end
  end

  // INPUT_CTRL belongs to the input reset. dsp_rst_n clears req at any time,
  // so its write strobe is registered once before it loads SOURCE: a strobe cut
  // by the reset then settles within a cycle and never reaches the mux half-set.
  // An access is taken only while input_ready is set, and the same flag makes
  // the answer an error otherwise, so a write that ends OKAY took effect.
  logic input_ready;
  logic input_write;
  logic input_refused;

  always_ff @(posedge clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      input_ready <= 1'b0;
      input_write <= 1'b0;
      source_select <= 1'b0;
    end else begin
      input_ready <= 1'b1;
      input_write <= register_write & (register == INPUT_CTRL) & input_ready;
      if (input_write) begin
        source_select <= req_wdata[0];
      end
    end
  end

  assign input_refused = (register == INPUT_CTRL) & ~input_ready;

  // PERF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_max <= 8'd0;
      latency_max <= 8'd0;
    end else if (register_write & (register == PERF)) begin
      mac_max <= 8'd0;
      latency_max <= 8'd0;
    end else begin
      if (mac_count_valid & (mac_count > mac_max)) begin
        mac_max <= mac_count;
      end
      if (latency_valid & (latency > latency_max)) begin
        latency_max <= latency;
      end
    end
  end

  // table requests wait for the polyphase unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      coef_write <= 1'b0;
      coef_index <= 11'd0;
      coef_wdata <= 32'd0;
    end else if (req & table_access) begin
      coef_req <= 1'b1;
      coef_write <= req_write;
      coef_index <= req_addr[10:0];
      coef_wdata <= req_wdata;
    end else if (coef_done) begin
      coef_req <= 1'b0;
    end
  end

  // read data
  logic [31:0] register_rdata;

  always_comb begin
    case (register)
      DSP_CTRL:    register_rdata = {29'd0, manual, table_valid, port_enable_q};
      INPUT_CTRL:  register_rdata = {31'd0, source_select};
      RATIO:       register_rdata = ratio;
      LOOP_CTRL:   register_rdata = {12'd0, loop_ctrl};
      STATUS:      register_rdata = {27'd0, restarting, source_active, source_switching, muted, locked};
      RATIO_NOW:   register_rdata = ratio_now;
      NCO_LOAD:    register_rdata = nco_load;
      FRAME_COUNT: register_rdata = {22'd0, frame_count};
      PERF:        register_rdata = {16'd0, latency_max, mac_max};
      default:     register_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      resp <= (req & ~table_access) | (coef_req & coef_done);
      if (coef_req & coef_done) begin
        resp_error <= 1'b0;
        resp_rdata <= coef_write ? 32'd0 : coef_rdata;
      end else if (req & ~table_access) begin
        resp_error <= input_refused;
        resp_rdata <= (req_write | input_refused) ? 32'd0 : register_rdata;
      end
    end
  end

endmodule

`default_nettype wire
