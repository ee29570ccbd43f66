`default_nettype none

// Wrapper of the sky130_sram_1kbyte_1rw1r_32x256_8 macro with active-high enables.
// The macro drives its read data after the falling edge, so both read ports
// are registered here at the next rising edge.
module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rw_en,
  input  logic        rw_write,
  input  logic [3:0]  rw_wmask,
  input  logic [7:0]  rw_addr,
  input  logic [31:0] rw_wdata,
  output logic [31:0] rw_rdata,
  input  logic        r_en,
  input  logic [7:0]  r_addr,
  output logic [31:0] r_rdata
);

  logic [31:0] rw_dout;
  logic [31:0] r_dout;
  logic        rw_clk;
  logic        r_clk;

  // Each port's clock stops while the port is idle, since the macro draws the
  // energy of an access on every clock edge, selected or not. The gate passes
  // the whole pulse of an access cycle, so the read data still follows its
  // falling edge.
  clock_gate u_rw_gate (
    .clk(clk),
    .enable(rw_en),
    .scan_en(scan_en),
    .gated_clk(rw_clk)
  );

  clock_gate u_r_gate (
    .clk(clk),
    .enable(r_en),
    .scan_en(scan_en),
    .gated_clk(r_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(rw_clk),
    .csb0(~rw_en),
    .web0(~rw_write),
    .wmask0(rw_wmask),
    .addr0(rw_addr),
    .din0(rw_wdata),
    .dout0(rw_dout),
    .clk1(r_clk),
    .csb1(~r_en),
    .addr1(r_addr),
    .dout1(r_dout)
  );

  always_ff @(posedge clk) begin
    rw_rdata <= rw_dout;
    r_rdata <= r_dout;
  end

endmodule

`default_nettype wire
