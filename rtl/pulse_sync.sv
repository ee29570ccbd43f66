// Event from one clock domain to a single-cycle pulse in another, through a
// toggle flop and a two-flop synchronizer. Events must be at least three
// target cycles apart. Both sides take the source domain's reset, so a source
// reset is never seen as an event.
`default_nettype none

module pulse_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  input  logic target_clk,
  input  logic target_rst_n,
  output logic target_pulse
);

  logic toggle;
  logic toggle_seen;
  logic toggle_last;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      toggle <= 1'b0;
    end else if (source_pulse) begin
      toggle <= ~toggle;
    end
  end

  sync_bit u_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
    end
  end

  assign target_pulse = toggle_seen ^ toggle_last;

endmodule

`default_nettype wire
