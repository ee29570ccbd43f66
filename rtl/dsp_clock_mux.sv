// Glitch-free mux that makes dsp_clk from pll48_clk, pll44_clk or scan_clk.
// Each PLL branch opens its clock gate, from a flop on its own falling edge,
// only while it holds a token passed through synchronizers and sees the other
// gate closed. A side that waits 64 of its own cycles without an edge from the
// other PLL cuts that branch's AND, and lifts the cut once the branch has seen
// it and parked closed. scan_mode opens the scan branch and closes both PLL
// branches at their ANDs.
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
  logic [1:0] resetting_pll48;
  logic [1:0] resetting_pll44;

  logic running_pll48;
  logic running_pll44;
  logic token_pll48;
  logic token_pll44;
  logic beat_pll48;
  logic beat_pll44;
  logic beat_last_pll48;
  logic beat_last_pll44;
  logic [6:0] idle_pll48;
  logic [6:0] idle_pll44;
  logic enable_pll48;
  logic enable_pll44;
  logic parked_pll48;
  logic parked_pll44;
  logic cut_pll48;
  logic cut_pll44;
  logic release_pll48;
  logic release_pll44;

  logic select_pll48;
  logic select_pll44;
  logic token_seen_pll48;
  logic token_seen_pll44;
  logic open_seen_pll48;
  logic open_seen_pll44;
  logic parked_seen_pll48;
  logic parked_seen_pll44;
  logic beat_seen_pll48;
  logic beat_seen_pll44;
  logic cut_seen_pll48;
  logic cut_seen_pll44;
  logic release_seen_pll48;
  logic release_seen_pll44;

  logic reset_seen_pll48;
  logic reset_seen_pll44;
  logic token_ours_pll48;
  logic token_ours_pll44;
  logic blocked_here_pll48;
  logic blocked_here_pll44;
  logic other_blocked_pll48;
  logic other_blocked_pll44;
  logic want_pll48;
  logic want_pll44;
  logic request_pll48;
  logic request_pll44;
  logic stalled_pll48;
  logic stalled_pll44;
  logic needed_pll48;
  logic needed_pll44;
  logic still_pll48;
  logic still_pll44;
  logic relies_pll48;
  logic relies_pll44;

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

  // A side acts on a reset only once it has counted two of its own edges in
  // it, so a clock that starts long after a reset never acts on that reset or
  // on the power-up contents of its synchronizers
  always_ff @(posedge pll48_clk or posedge rst_n) begin
    if (rst_n) begin
      resetting_pll48 <= 2'b00;
    end else begin
      resetting_pll48 <= {resetting_pll48[0], 1'b1};
    end
  end

  always_ff @(posedge pll44_clk or posedge rst_n) begin
    if (rst_n) begin
      resetting_pll44 <= 2'b00;
    end else begin
      resetting_pll44 <= {resetting_pll44[0], 1'b1};
    end
  end

  assign reset_seen_pll48 = resetting_pll48[1];
  assign reset_seen_pll44 = resetting_pll44[1];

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

  // Branch state of pll44, kept through a reset
  sync_bit u_sync_open_pll48 (
    .clk   (pll48_clk),
    .rst_n (1'b1),
    .d     (enable_pll44),
    .q     (open_seen_pll48)
  );

  sync_bit u_sync_parked_pll48 (
    .clk   (pll48_clk),
    .rst_n (1'b1),
    .d     (parked_pll44),
    .q     (parked_seen_pll48)
  );

  sync_bit u_sync_beat_pll48 (
    .clk   (pll48_clk),
    .rst_n (1'b1),
    .d     (beat_pll44),
    .q     (beat_seen_pll48)
  );

  sync_bit u_sync_cut_pll48 (
    .clk   (pll48_clk),
    .rst_n (1'b1),
    .d     (cut_pll48),
    .q     (cut_seen_pll48)
  );

  sync_bit u_sync_release_pll48 (
    .clk   (pll48_clk),
    .rst_n (1'b1),
    .d     (release_pll44),
    .q     (release_seen_pll48)
  );

  // pll48 has the token while both token bits are equal, and may also open
  // once it has cut pll44
  assign token_ours_pll48 = token_pll48 == token_seen_pll48;
  assign blocked_here_pll48 = cut_seen_pll48 ^ release_pll48;
  assign other_blocked_pll48 = cut_pll44 ^ release_seen_pll48;
  assign want_pll48 = ~select_pll48;
  assign request_pll48 = running_pll48 & want_pll48 & ~blocked_here_pll48 & (token_ours_pll48 | other_blocked_pll48) &
                         (~open_seen_pll48 | other_blocked_pll48);
  assign stalled_pll48 = running_pll48 & want_pll48 & ~request_pll48;
  assign needed_pll48 = stalled_pll48 | (reset_seen_pll48 & open_seen_pll48);
  assign still_pll48 = idle_pll48[6];
  assign relies_pll48 = (request_pll48 | enable_pll48) & ~(token_ours_pll48 & ~open_seen_pll48);

  always_ff @(posedge pll48_clk or negedge rst_n_pll48) begin
    if (!rst_n_pll48) begin
      running_pll48 <= 1'b0;
      beat_pll48 <= 1'b0;
      beat_last_pll48 <= 1'b0;
      pll48_on <= 1'b0;
      token_pll48 <= 1'b0;
    end else begin
      running_pll48 <= 1'b1;
      beat_pll48 <= ~beat_pll48;
      beat_last_pll48 <= beat_seen_pll48;
      pll48_on <= request_pll48;

      // Hand the token over one cycle after the request fell
      if (token_ours_pll48 && !want_pll48) begin
        token_pll48 <= ~token_pll48;
      end
    end
  end

  // Cycles without a pll44 edge while pll48 waits for it, or while pll44 is
  // seen open in a reset
  always_ff @(posedge pll48_clk) begin
    if (!needed_pll48 || beat_seen_pll48 != beat_last_pll48) begin
      idle_pll48 <= '0;
    end else if (!idle_pll48[6]) begin
      idle_pll48 <= idle_pll48 + 7'd1;
    end
  end

  // Cut of the pll44 AND. A cut and its lifting are a change of cut_pll44
  // against the release bit of pll44. The cut is lifted once pll44 has parked
  // and pll48 no longer opens on it, or in a reset while pll44 is seen closed.
  always_ff @(posedge pll48_clk) begin
    if (needed_pll48 && still_pll48 && !other_blocked_pll48) begin
      cut_pll44 <= ~release_seen_pll48;
    end else if (reset_seen_pll48 && !open_seen_pll48) begin
      cut_pll44 <= 1'b0;
    end else if (running_pll48 && other_blocked_pll48 && parked_seen_pll48 && !relies_pll48) begin
      cut_pll44 <= release_seen_pll48;
    end
  end

  // Own release bit. It changes only while the gate is closed: it is cleared
  // in a reset, as the other side clears its cut bit there, and it follows a
  // cut that pll44 cannot lift itself because it has stopped.
  always_ff @(posedge pll48_clk) begin
    if (!enable_pll48 && reset_seen_pll48) begin
      release_pll48 <= 1'b0;
    end else if (!enable_pll48 && blocked_here_pll48 && stalled_pll48 && still_pll48) begin
      release_pll48 <= cut_seen_pll48;
    end
  end

  // The gate latch takes the enable during the low phase that follows, so
  // the enable never changes near the rising edge that the gate passes
  always_ff @(negedge pll48_clk) begin
    enable_pll48 <= request_pll48;
  end

  always_ff @(negedge pll48_clk or negedge rst_n_pll48) begin
    if (!rst_n_pll48) begin
      parked_pll48 <= 1'b0;
    end else begin
      parked_pll48 <= blocked_here_pll48;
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

  sync_bit u_sync_open_pll44 (
    .clk   (pll44_clk),
    .rst_n (1'b1),
    .d     (enable_pll48),
    .q     (open_seen_pll44)
  );

  sync_bit u_sync_parked_pll44 (
    .clk   (pll44_clk),
    .rst_n (1'b1),
    .d     (parked_pll48),
    .q     (parked_seen_pll44)
  );

  sync_bit u_sync_beat_pll44 (
    .clk   (pll44_clk),
    .rst_n (1'b1),
    .d     (beat_pll48),
    .q     (beat_seen_pll44)
  );

  sync_bit u_sync_cut_pll44 (
    .clk   (pll44_clk),
    .rst_n (1'b1),
    .d     (cut_pll44),
    .q     (cut_seen_pll44)
  );

  sync_bit u_sync_release_pll44 (
    .clk   (pll44_clk),
    .rst_n (1'b1),
    .d     (release_pll48),
    .q     (release_seen_pll44)
  );

  // pll44 has the token while the token bits differ
  assign token_ours_pll44 = token_pll44 != token_seen_pll44;
  assign blocked_here_pll44 = cut_seen_pll44 ^ release_pll44;
  assign other_blocked_pll44 = cut_pll48 ^ release_seen_pll44;
  assign want_pll44 = select_pll44;
  assign request_pll44 = running_pll44 & want_pll44 & ~blocked_here_pll44 & (token_ours_pll44 | other_blocked_pll44) &
                         (~open_seen_pll44 | other_blocked_pll44);
  assign stalled_pll44 = running_pll44 & want_pll44 & ~request_pll44;
  assign needed_pll44 = stalled_pll44 | (reset_seen_pll44 & open_seen_pll44);
  assign still_pll44 = idle_pll44[6];
  assign relies_pll44 = (request_pll44 | enable_pll44) & ~(token_ours_pll44 & ~open_seen_pll44);

  always_ff @(posedge pll44_clk or negedge rst_n_pll44) begin
    if (!rst_n_pll44) begin
      running_pll44 <= 1'b0;
      beat_pll44 <= 1'b0;
      beat_last_pll44 <= 1'b0;
      pll44_on <= 1'b0;
      token_pll44 <= 1'b0;
    end else begin
      running_pll44 <= 1'b1;
      beat_pll44 <= ~beat_pll44;
      beat_last_pll44 <= beat_seen_pll44;
      pll44_on <= request_pll44;

      if (token_ours_pll44 && !want_pll44) begin
        token_pll44 <= ~token_pll44;
      end
    end
  end

  always_ff @(posedge pll44_clk) begin
    if (!needed_pll44 || beat_seen_pll44 != beat_last_pll44) begin
      idle_pll44 <= '0;
    end else if (!idle_pll44[6]) begin
      idle_pll44 <= idle_pll44 + 7'd1;
    end
  end

  // Cut of the pll48 AND, as above
  always_ff @(posedge pll44_clk) begin
    if (needed_pll44 && still_pll44 && !other_blocked_pll44) begin
      cut_pll48 <= ~release_seen_pll44;
    end else if (reset_seen_pll44 && !open_seen_pll44) begin
      cut_pll48 <= 1'b0;
    end else if (running_pll44 && other_blocked_pll44 && parked_seen_pll44 && !relies_pll44) begin
      cut_pll48 <= release_seen_pll44;
    end
  end

  always_ff @(posedge pll44_clk) begin
    if (!enable_pll44 && reset_seen_pll44) begin
      release_pll44 <= 1'b0;
    end else if (!enable_pll44 && blocked_here_pll44 && stalled_pll44 && still_pll44) begin
      release_pll44 <= cut_seen_pll44;
    end
  end

  always_ff @(negedge pll44_clk) begin
    enable_pll44 <= request_pll44;
  end

  always_ff @(negedge pll44_clk or negedge rst_n_pll44) begin
    if (!rst_n_pll44) begin
      parked_pll44 <= 1'b0;
    end else begin
      parked_pll44 <= blocked_here_pll44;
    end
  end

  // Cuts reported for the status, each from a flop of the side that makes
  // it, so that the report of a stopped branch still follows its cut. The
  // flop is cleared by its own side's reset, because a PLL that is stopped
  // stays in that reset and would otherwise report its power-up value for
  // ever, while the running side lifts any stale cut itself.
  always_ff @(posedge pll44_clk or negedge rst_n_pll44) begin
    if (!rst_n_pll44) begin
      pll48_blocked <= 1'b0;
    end else begin
      pll48_blocked <= other_blocked_pll44;
    end
  end

  always_ff @(posedge pll48_clk or negedge rst_n_pll48) begin
    if (!rst_n_pll48) begin
      pll44_blocked <= 1'b0;
    end else begin
      pll44_blocked <= other_blocked_pll48;
    end
  end

  // Branch cells, identical in all three branches. A branch's AND is cut
  // while its cut and release bits differ.
  assign allow_pll48 = ~scan_mode & ~(cut_pll48 ^ release_pll48);
  assign allow_pll44 = ~scan_mode & ~(cut_pll44 ^ release_pll44);

  sky130_fd_sc_hd__dlclkp_4 u_gate_pll48 (
    .CLK  (pll48_clk),
    .GATE (enable_pll48),
    .GCLK (gated_pll48)
  );

  sky130_fd_sc_hd__and2_4 u_and_pll48 (
    .A (gated_pll48),
    .B (allow_pll48),
    .X (branch_pll48)
  );

  sky130_fd_sc_hd__dlclkp_4 u_gate_pll44 (
    .CLK  (pll44_clk),
    .GATE (enable_pll44),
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
