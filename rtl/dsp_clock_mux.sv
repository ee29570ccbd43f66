// Glitch-free mux that makes dsp_clk from pll48_clk, pll44_clk or scan_clk.
// The PLL branches pass a token through two-flop synchronizers, and a branch
// opens its clock gate only while it holds the token and sees the other gate
// closed, which each branch reports from a flop on its own falling edge. A
// branch that waits and sees no edge of the other clock for 64 of its own
// cycles clears the other branch's AND, as does a reset, and the AND is set
// again once that branch is seen closed. scan_mode opens the scan branch and
// closes both PLL branches at their ANDs.
`default_nettype none

module dsp_clock_mux (
  input  logic pll48_clk,
  input  logic pll44_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic select,
  output logic clk_out,
  output logic pll48_on,
  output logic pll44_on,
  output logic pll48_blocked,
  output logic pll44_blocked
);

  logic rst_n_pll48;
  logic rst_n_pll44;

  logic running_pll48;
  logic running_pll44;
  logic token_pll48;
  logic token_pll44;
  logic beat_pll48;
  logic beat_pll44;
  logic closed_pll48;
  logic free_pll48;
  logic closed_pll44;
  logic free_pll44;
  logic [1:0] held_pll48;
  logic [1:0] held_pll44;

  logic select_pll48;
  logic select_pll44;
  logic token_seen_pll48;
  logic token_seen_pll44;
  logic blocked_seen_pll48;
  logic blocked_seen_pll44;
  logic closed_seen_pll48;
  logic closed_seen_pll44;
  logic beat_seen_pll48;
  logic beat_seen_pll44;
  logic beat_last_pll48;
  logic beat_last_pll44;
  logic [6:0] idle_pll48;
  logic [6:0] idle_pll44;

  logic token_ours_pll48;
  logic token_ours_pll44;
  logic holds_pll48;
  logic holds_pll44;
  logic clear_pll48;
  logic clear_pll44;
  logic want_pll48;
  logic want_pll44;
  logic open_pll48;
  logic open_pll44;
  logic waiting_pll48;
  logic stalled_pll48;
  logic waiting_pll44;
  logic stalled_pll44;
  logic beat_change_pll48;
  logic beat_change_pll44;

  logic gated_pll48;
  logic gated_pll44;
  logic gated_scan;
  logic allow_pll48;
  logic allow_pll44;
  logic branch_pll48;
  logic branch_pll44;
  logic branch_scan;

  // Resets on the raw clocks, since dsp_clk is stopped while in reset
  reset_sync u_reset_pll48 (
    .clk       (pll48_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_pll48)
  );

  reset_sync u_reset_pll44 (
    .clk       (pll44_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_pll44)
  );

  // pll48 side
  sync_bit u_sync_select_pll48 (
    .clk   (pll48_clk),
    .rst_n (rst_n_pll48),
    .d     (select),
    .q     (select_pll48)
  );

  sync_bit u_sync_token_pll48 (
    .clk   (pll48_clk),
    .rst_n (rst_n_pll48),
    .d     (token_pll44),
    .q     (token_seen_pll48)
  );

  sync_bit u_sync_blocked_pll48 (
    .clk   (pll48_clk),
    .rst_n (rst_n_pll48),
    .d     (pll48_blocked),
    .q     (blocked_seen_pll48)
  );

  sync_bit u_sync_closed_pll48 (
    .clk   (pll48_clk),
    .rst_n (rst_n_pll48),
    .d     (closed_pll44),
    .q     (closed_seen_pll48)
  );

  sync_bit u_sync_beat_pll48 (
    .clk   (pll48_clk),
    .rst_n (rst_n_pll48),
    .d     (beat_pll44),
    .q     (beat_seen_pll48)
  );

  // pll48 has the token while both token bits are equal, and may also open
  // once it has blocked pll44
  assign token_ours_pll48 = token_pll48 == token_seen_pll48;
  assign holds_pll48 = token_ours_pll48 | pll44_blocked;
  assign clear_pll48 = closed_seen_pll48 | pll44_blocked;
  assign want_pll48 = ~select_pll48;
  assign open_pll48 = running_pll48 & want_pll48 & holds_pll48 & clear_pll48 & ~blocked_seen_pll48;
  assign waiting_pll48 = running_pll48 & want_pll48 & ~blocked_seen_pll48 & ~(holds_pll48 & clear_pll48);
  assign stalled_pll48 = running_pll48 & want_pll48 & ~open_pll48;
  assign beat_change_pll48 = beat_seen_pll48 ^ beat_last_pll48;

  always_ff @(posedge pll48_clk or negedge rst_n_pll48) begin
    if (!rst_n_pll48) begin
      running_pll48 <= 1'b0;
      beat_pll48 <= 1'b0;
      beat_last_pll48 <= 1'b0;
      pll48_on <= 1'b0;
      token_pll48 <= 1'b0;
      idle_pll48 <= '0;
      free_pll48 <= 1'b0;
    end else begin
      running_pll48 <= 1'b1;
      beat_pll48 <= ~beat_pll48;
      beat_last_pll48 <= beat_seen_pll48;
      pll48_on <= open_pll48;

      // Hand the token over one cycle after the gate enable fell
      if (token_ours_pll48 && !want_pll48) begin
        token_pll48 <= ~token_pll48;
      end

      // Stopped pll44 clock
      if (!stalled_pll48 || beat_change_pll48) begin
        idle_pll48 <= '0;
      end else if (!idle_pll48[6]) begin
        idle_pll48 <= idle_pll48 + 7'd1;
      end

      free_pll48 <= stalled_pll48 & blocked_seen_pll48 & idle_pll48[6];
    end
  end

  // The enable only changes after a rising edge, so the value at the falling
  // edge is what the gate latch passes at the next high phase
  always_ff @(negedge pll48_clk or negedge rst_n_pll48) begin
    if (!rst_n_pll48) begin
      closed_pll48 <= 1'b0;
    end else begin
      closed_pll48 <= ~open_pll48;
    end
  end

  // Cycles spent in reset, cleared when the reset ends. Two cycles into a
  // reset no gate can start a pulse any more, so both blocks are set there.
  always_ff @(posedge pll48_clk or posedge rst_n) begin
    if (rst_n) begin
      held_pll48 <= 2'b00;
    end else begin
      held_pll48 <= {held_pll48[0], 1'b1};
    end
  end

  // Block of the pll44 branch. It has no reset, because clearing it could
  // reopen the AND on a gate that still passes a high level. A block left by
  // a stopped pll48 clock, such as its power-up value, is cleared from the
  // pll44 side instead, once that side has seen no pll48 edge for 64 cycles
  // and its own gate is closed. pll48 keeps the block while it is open
  // without the token, since it then relies on it.
  always_ff @(posedge pll48_clk or posedge free_pll44) begin
    if (free_pll44) begin
      pll44_blocked <= 1'b0;
    end else if (held_pll48[1] || (waiting_pll48 && idle_pll48[6])) begin
      pll44_blocked <= 1'b1;
    end else if (closed_seen_pll48 && !(open_pll48 && !token_ours_pll48)) begin
      pll44_blocked <= 1'b0;
    end
  end

  // pll44 side
  sync_bit u_sync_select_pll44 (
    .clk   (pll44_clk),
    .rst_n (rst_n_pll44),
    .d     (select),
    .q     (select_pll44)
  );

  sync_bit u_sync_token_pll44 (
    .clk   (pll44_clk),
    .rst_n (rst_n_pll44),
    .d     (token_pll48),
    .q     (token_seen_pll44)
  );

  sync_bit u_sync_blocked_pll44 (
    .clk   (pll44_clk),
    .rst_n (rst_n_pll44),
    .d     (pll44_blocked),
    .q     (blocked_seen_pll44)
  );

  sync_bit u_sync_closed_pll44 (
    .clk   (pll44_clk),
    .rst_n (rst_n_pll44),
    .d     (closed_pll48),
    .q     (closed_seen_pll44)
  );

  sync_bit u_sync_beat_pll44 (
    .clk   (pll44_clk),
    .rst_n (rst_n_pll44),
    .d     (beat_pll48),
    .q     (beat_seen_pll44)
  );

  // pll44 has the token while the token bits differ
  assign token_ours_pll44 = token_pll44 != token_seen_pll44;
  assign holds_pll44 = token_ours_pll44 | pll48_blocked;
  assign clear_pll44 = closed_seen_pll44 | pll48_blocked;
  assign want_pll44 = select_pll44;
  assign open_pll44 = running_pll44 & want_pll44 & holds_pll44 & clear_pll44 & ~blocked_seen_pll44;
  assign waiting_pll44 = running_pll44 & want_pll44 & ~blocked_seen_pll44 & ~(holds_pll44 & clear_pll44);
  assign stalled_pll44 = running_pll44 & want_pll44 & ~open_pll44;
  assign beat_change_pll44 = beat_seen_pll44 ^ beat_last_pll44;

  always_ff @(posedge pll44_clk or negedge rst_n_pll44) begin
    if (!rst_n_pll44) begin
      running_pll44 <= 1'b0;
      beat_pll44 <= 1'b0;
      beat_last_pll44 <= 1'b0;
      pll44_on <= 1'b0;
      token_pll44 <= 1'b0;
      idle_pll44 <= '0;
      free_pll44 <= 1'b0;
    end else begin
      running_pll44 <= 1'b1;
      beat_pll44 <= ~beat_pll44;
      beat_last_pll44 <= beat_seen_pll44;
      pll44_on <= open_pll44;

      if (token_ours_pll44 && !want_pll44) begin
        token_pll44 <= ~token_pll44;
      end

      // Stopped pll48 clock
      if (!stalled_pll44 || beat_change_pll44) begin
        idle_pll44 <= '0;
      end else if (!idle_pll44[6]) begin
        idle_pll44 <= idle_pll44 + 7'd1;
      end

      free_pll44 <= stalled_pll44 & blocked_seen_pll44 & idle_pll44[6];
    end
  end

  always_ff @(negedge pll44_clk or negedge rst_n_pll44) begin
    if (!rst_n_pll44) begin
      closed_pll44 <= 1'b0;
    end else begin
      closed_pll44 <= ~open_pll44;
    end
  end

  always_ff @(posedge pll44_clk or posedge rst_n) begin
    if (rst_n) begin
      held_pll44 <= 2'b00;
    end else begin
      held_pll44 <= {held_pll44[0], 1'b1};
    end
  end

  // Block of the pll48 branch, cleared from the pll48 side as above
  always_ff @(posedge pll44_clk or posedge free_pll48) begin
    if (free_pll48) begin
      pll48_blocked <= 1'b0;
    end else if (held_pll44[1] || (waiting_pll44 && idle_pll44[6])) begin
      pll48_blocked <= 1'b1;
    end else if (closed_seen_pll44 && !(open_pll44 && !token_ours_pll44)) begin
      pll48_blocked <= 1'b0;
    end
  end

  // Branch cells, identical in all three branches
  assign allow_pll48 = ~scan_mode & ~pll48_blocked;
  assign allow_pll44 = ~scan_mode & ~pll44_blocked;

  sky130_fd_sc_hd__dlclkp_4 u_gate_pll48 (
    .CLK  (pll48_clk),
    .GATE (open_pll48),
    .GCLK (gated_pll48)
  );

  sky130_fd_sc_hd__and2_4 u_and_pll48 (
    .A (gated_pll48),
    .B (allow_pll48),
    .X (branch_pll48)
  );

  sky130_fd_sc_hd__dlclkp_4 u_gate_pll44 (
    .CLK  (pll44_clk),
    .GATE (open_pll44),
    .GCLK (gated_pll44)
  );

  sky130_fd_sc_hd__and2_4 u_and_pll44 (
    .A (gated_pll44),
    .B (allow_pll44),
    .X (branch_pll44)
  );

  sky130_fd_sc_hd__dlclkp_4 u_gate_scan (
    .CLK  (scan_clk),
    .GATE (scan_mode),
    .GCLK (gated_scan)
  );

  sky130_fd_sc_hd__and2_4 u_and_scan (
    .A (gated_scan),
    .B (scan_mode),
    .X (branch_scan)
  );

  sky130_fd_sc_hd__or3_4 u_or (
    .A (branch_pll48),
    .B (branch_pll44),
    .C (branch_scan),
    .X (clk_out)
  );

endmodule

`default_nettype wire
