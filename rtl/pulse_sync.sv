// Event from one clock domain to a single-cycle pulse in another, through a
// toggle flop and a two-flop synchronizer. Events must be at least three
// target cycles apart. The target side has no reset of its own and follows
// the toggle through every reset. A source reset clears the toggle, which the
// target would take for an event, so target pulses are held off while the
// source reset, synchronized over the same number of stages, is seen asserted.
`default_nettype none

module pulse_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  input  logic target_clk,
  output logic target_pulse
);

  logic toggle;
  logic toggle_seen;
  logic toggle_last;
  logic toggle_older;
  logic source_running;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      toggle <= 1'b0;
    end else if (source_pulse) begin
      toggle <= ~toggle;
    end
  end

  sync_bit u_sync (
    .clk   (target_clk),
    .rst_n (1'b1),
    .d     (toggle),
    .q     (toggle_seen)
  );

  // The reset's fall leads the toggle's, but either synchronizer may take one
  // cycle more, so the toggle passes one stage further than the reset.
  sync_bit u_sync_source_reset (
    .clk   (target_clk),
    .rst_n (1'b1),
    .d     (source_rst_n),
    .q     (source_running)
  );

  always_ff @(posedge target_clk) begin
    toggle_last <= toggle_seen;
    toggle_older <= toggle_last;
  end

  assign target_pulse = (toggle_last ^ toggle_older) & source_running;

endmodule

`default_nettype wire
