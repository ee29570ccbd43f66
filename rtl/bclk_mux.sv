// Glitch-free mux that makes in_bclk from i2s_bclk, aes_bclk or scan_clk,
// controlled from dsp_clk. Each branch enable is retimed on the falling edge
// of its own bit clock, so it settles while that clock is low, and returns to
// dsp_clk through two flops. The new branch is requested as soon as the old
// one is seen closed, and a switch in progress is finished before the select
// is followed again. A branch that is seen open while its bit clock shows no
// edge for 64 dsp_clk cycles has its AND cut until it is seen closed.
`default_nettype none

module bclk_mux (
  input  logic clk,
  input  logic rst_n,
  input  logic i2s_bclk,
  input  logic aes_bclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic select,
  output logic clk_out,
  output logic aes_enabled,
  output logic active,
  output logic switching
);

  logic enable_i2s;
  logic enable_aes;
  logic beat_i2s;
  logic beat_aes;

  logic seen_i2s;
  logic seen_aes;
  logic beat_seen_i2s;
  logic beat_seen_aes;
  logic beat_last_i2s;
  logic beat_last_aes;
  logic [6:0] idle_i2s;
  logic [6:0] idle_aes;
  logic blocked_i2s;
  logic blocked_aes;
  logic target_i2s;
  logic target_aes;
  logic steady;
  logic awake;

  logic dead_i2s;
  logic dead_aes;
  logic open_i2s;
  logic open_aes;
  logic on_i2s;
  logic on_aes;
  logic settled;
  logic request_i2s;
  logic request_aes;

  logic gated_i2s;
  logic gated_aes;
  logic gated_scan;
  logic allow_i2s;
  logic allow_aes;
  logic branch_i2s;
  logic branch_aes;
  logic branch_scan;

  // Retiming on the bit clocks. The enable has no reset: a reset drops the
  // request, and the gate closes at its own clock's next falling edge.
  always_ff @(negedge i2s_bclk) begin
    enable_i2s <= request_i2s;
  end

  always_ff @(negedge aes_bclk) begin
    enable_aes <= request_aes;
  end

  always_ff @(negedge i2s_bclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_i2s <= 1'b0;
    end else begin
      beat_i2s <= ~beat_i2s;
    end
  end

  always_ff @(negedge aes_bclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_aes <= 1'b0;
    end else begin
      beat_aes <= ~beat_aes;
    end
  end

  // Branch state seen from dsp_clk
  sync_bit u_sync_enable_i2s (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (enable_i2s),
    .q     (seen_i2s)
  );

  sync_bit u_sync_enable_aes (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (enable_aes),
    .q     (seen_aes)
  );

  sync_bit u_sync_beat_i2s (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (beat_i2s),
    .q     (beat_seen_i2s)
  );

  sync_bit u_sync_beat_aes (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (beat_aes),
    .q     (beat_seen_aes)
  );

  // Stopped bit clocks. The beats stand still in a reset, where a running
  // clock closes its gate within a period, so there the count runs only while
  // the branch is seen open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_last_i2s <= 1'b0;
      beat_last_aes <= 1'b0;
    end else begin
      beat_last_i2s <= beat_seen_i2s;
      beat_last_aes <= beat_seen_aes;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_seen_i2s != beat_last_i2s || (!awake && !open_i2s)) begin
      idle_i2s <= '0;
    end else if (!idle_i2s[6]) begin
      idle_i2s <= idle_i2s + 7'd1;
    end

    if (beat_seen_aes != beat_last_aes || (!awake && !open_aes)) begin
      idle_aes <= '0;
    end else if (!idle_aes[6]) begin
      idle_aes <= idle_aes + 7'd1;
    end
  end

  assign dead_i2s = idle_i2s[6];
  assign dead_aes = idle_aes[6];

  // A blocked branch counts as closed. The block is lifted only once the
  // branch is seen closed, which it is as soon as its clock falls with the
  // request held low by the block, so the AND never opens on a gate that
  // still passes the clock.
  assign open_i2s = seen_i2s;
  assign open_aes = seen_aes;
  assign on_i2s = open_i2s & ~blocked_i2s;
  assign on_aes = open_aes & ~blocked_aes;

  always_comb begin
    if (target_i2s) begin
      settled = (on_i2s | dead_i2s) & ~on_aes;
    end else if (target_aes) begin
      settled = (on_aes | dead_aes) & ~on_i2s;
    end else begin
      settled = ~on_i2s & ~on_aes;
    end
  end

  // The select closes a steady branch at once, and the new branch is
  // requested straight from the synchronizer output, which saves two dsp_clk
  // cycles of the switch. The requests feed flops on the bit clocks, whose
  // period is at least six dsp_clk cycles, so a hazard at a dsp_clk edge can
  // only delay an opening or a closing by one bit-clock cycle.
  assign request_i2s = target_i2s & ~blocked_i2s & ~on_aes & (~select | ~steady);
  assign request_aes = target_aes & ~blocked_aes & ~on_i2s & (select | ~steady);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_i2s <= 1'b0;
      target_aes <= 1'b0;
      steady <= 1'b0;
    end else begin
      steady <= settled;

      if (settled) begin
        target_i2s <= ~select;
        target_aes <= select;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  // Blocks of a branch seen open while its clock stands still, one that is
  // not the target or any in a reset. They have no reset, because clearing
  // one could reopen an AND on a gate that still passes a high level.
  always_ff @(posedge clk) begin
    blocked_i2s <= (dead_i2s & open_i2s & (~target_i2s | ~awake)) | (blocked_i2s & open_i2s);
    blocked_aes <= (dead_aes & open_aes & (~target_aes | ~awake)) | (blocked_aes & open_aes);
  end

  // Input capture reads the AES3 lines only while that branch passes its clock
  assign aes_enabled = enable_aes & ~blocked_aes;
  assign active = on_aes;
  assign switching = ~steady | (target_aes != select);

  // Branch cells, identical in all three branches
  assign allow_i2s = ~scan_mode & ~blocked_i2s;
  assign allow_aes = ~scan_mode & ~blocked_aes;

  sky130_fd_sc_hd__dlclkp_2 u_gate_i2s (
    .CLK  (i2s_bclk),
    .GATE (enable_i2s),
    .GCLK (gated_i2s)
  );

  sky130_fd_sc_hd__and2_2 u_and_i2s (
    .A (gated_i2s),
    .B (allow_i2s),
    .X (branch_i2s)
  );

  sky130_fd_sc_hd__dlclkp_2 u_gate_aes (
    .CLK  (aes_bclk),
    .GATE (enable_aes),
    .GCLK (gated_aes)
  );

  sky130_fd_sc_hd__and2_2 u_and_aes (
    .A (gated_aes),
    .B (allow_aes),
    .X (branch_aes)
  );

  sky130_fd_sc_hd__dlclkp_2 u_gate_scan (
    .CLK  (scan_clk),
    .GATE (scan_mode),
    .GCLK (gated_scan)
  );

  sky130_fd_sc_hd__and2_2 u_and_scan (
    .A (gated_scan),
    .B (scan_mode),
    .X (branch_scan)
  );

  sky130_fd_sc_hd__or3_2 u_or (
    .A (branch_i2s),
    .B (branch_aes),
    .C (branch_scan),
    .X (clk_out)
  );

endmodule

`default_nettype wire
