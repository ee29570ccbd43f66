// Reset synchronizer for the bus side: asserted and released on the clock
`default_nettype none

module reset_sync_clocked (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The input's fall is sampled like any other asynchronous signal, so the
  // logic behind rst_n_out sees it only at a clock edge. The clock must run
  // for three cycles while the input is low.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The tester drives every reset from its port during scan
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule

`default_nettype wire
