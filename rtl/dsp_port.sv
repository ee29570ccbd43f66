// dsp_clk end of the register access handshake. A request seen through the
// synchronizer is captured, passed to the datapath as a one-cycle strobe,
// and acknowledged with its read data once the datapath answers. The
// acknowledge falls after the request is seen low again.
`default_nettype none

module dsp_port (
  input  logic        clk,
  input  logic        rst_n,

  // bus side, held stable while request is high
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // datapath side
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  logic request_seen;
  logic busy;

  sync_bit u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  logic start;

  assign start = request_seen && !busy && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      req <= start;

      if (start) begin
        busy <= 1'b1;
      end

      if (busy && resp) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end

      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The request's fields and the response have no reset. A reset then never
  // changes them under a register of another domain: INPUT_CTRL, which only
  // in_rst_n clears, and the bus side's read data, taken on hclk.
  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= request_write;
      req_addr <= request_address;
      req_wdata <= request_wdata;
    end
    if (busy && resp) begin
      response_error <= resp_error;
      response_rdata <= resp_rdata;
    end
  end

endmodule

`default_nettype wire
