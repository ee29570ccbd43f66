// Glitch-free mux that makes dsp_clk from pll48_clk, pll44_clk or scan_clk.
// The two PLL branches pass a token through two-flop synchronizers, and only
// the branch that holds it may open its clock gate, so a branch opens only
// after the other has closed and given the token away. A branch that waits
// for the token and sees no edge of the other clock for 64 of its own cycles
// takes it by force and clears the other branch's AND. scan_mode opens the
// scan branch and closes both PLL branches at their ANDs.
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
  logic forced_pll48;
  logic forced_pll44;

  logic select_pll48;
  logic select_pll44;
  logic token_seen_pll48;
  logic token_seen_pll44;
  logic blocked_seen_pll48;
  logic blocked_seen_pll44;
  logic beat_seen_pll48;
  logic beat_seen_pll44;
  logic beat_last_pll48;
  logic beat_last_pll44;
  logic [6:0] idle_pll48;
  logic [6:0] idle_pll44;

  logic holds_pll48;
  logic holds_pll44;
  logic want_pll48;
  logic want_pll44;
  logic open_pll48;
  logic open_pll44;
  logic waiting_pll48;
  logic waiting_pll44;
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

  sync_bit u_sync_beat_pll48 (
    .clk   (pll48_clk),
    .rst_n (rst_n_pll48),
    .d     (beat_pll44),
    .q     (beat_seen_pll48)
  );

  // pll48 holds the token while both token bits are equal
  assign holds_pll48 = (token_pll48 == token_seen_pll48) | forced_pll48;
  assign want_pll48 = ~select_pll48;
  assign open_pll48 = running_pll48 & holds_pll48 & want_pll48 & ~blocked_seen_pll48;
  assign waiting_pll48 = running_pll48 & want_pll48 & ~holds_pll48 & ~blocked_seen_pll48;
  assign beat_change_pll48 = beat_seen_pll48 ^ beat_last_pll48;

  always_ff @(posedge pll48_clk or negedge rst_n_pll48) begin
    if (!rst_n_pll48) begin
      running_pll48 <= 1'b0;
      beat_pll48 <= 1'b0;
      beat_last_pll48 <= 1'b0;
      pll48_on <= 1'b0;
      token_pll48 <= 1'b0;
      forced_pll48 <= 1'b0;
      pll44_blocked <= 1'b0;
      idle_pll48 <= '0;
    end else begin
      running_pll48 <= 1'b1;
      beat_pll48 <= ~beat_pll48;
      beat_last_pll48 <= beat_seen_pll48;
      pll48_on <= open_pll48;

      // Hand the token over one cycle after the gate enable fell
      if ((token_pll48 == token_seen_pll48) && (!want_pll48 || blocked_seen_pll48)) begin
        token_pll48 <= ~token_pll48;
      end

      // Stopped pll44 clock
      if (!waiting_pll48 || beat_change_pll48) begin
        idle_pll48 <= '0;
      end else if (!idle_pll48[6]) begin
        idle_pll48 <= idle_pll48 + 7'd1;
      end

      if (waiting_pll48 && idle_pll48[6]) begin
        forced_pll48 <= 1'b1;
        pll44_blocked <= 1'b1;
      end else if (forced_pll48 && token_pll48 == token_seen_pll48) begin
        forced_pll48 <= 1'b0;
        pll44_blocked <= 1'b0;
      end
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

  sync_bit u_sync_beat_pll44 (
    .clk   (pll44_clk),
    .rst_n (rst_n_pll44),
    .d     (beat_pll48),
    .q     (beat_seen_pll44)
  );

  // pll44 holds the token while the token bits differ
  assign holds_pll44 = (token_pll44 != token_seen_pll44) | forced_pll44;
  assign want_pll44 = select_pll44;
  assign open_pll44 = running_pll44 & holds_pll44 & want_pll44 & ~blocked_seen_pll44;
  assign waiting_pll44 = running_pll44 & want_pll44 & ~holds_pll44 & ~blocked_seen_pll44;
  assign beat_change_pll44 = beat_seen_pll44 ^ beat_last_pll44;

  always_ff @(posedge pll44_clk or negedge rst_n_pll44) begin
    if (!rst_n_pll44) begin
      running_pll44 <= 1'b0;
      beat_pll44 <= 1'b0;
      beat_last_pll44 <= 1'b0;
      pll44_on <= 1'b0;
      token_pll44 <= 1'b0;
      forced_pll44 <= 1'b0;
      pll48_blocked <= 1'b0;
      idle_pll44 <= '0;
    end else begin
      running_pll44 <= 1'b1;
      beat_pll44 <= ~beat_pll44;
      beat_last_pll44 <= beat_seen_pll44;
      pll44_on <= open_pll44;

      if ((token_pll44 != token_seen_pll44) && (!want_pll44 || blocked_seen_pll44)) begin
        token_pll44 <= ~token_pll44;
      end

      // Stopped pll48 clock
      if (!waiting_pll44 || beat_change_pll44) begin
        idle_pll44 <= '0;
      end else if (!idle_pll44[6]) begin
        idle_pll44 <= idle_pll44 + 7'd1;
      end

      if (waiting_pll44 && idle_pll44[6]) begin
        forced_pll44 <= 1'b1;
        pll48_blocked <= 1'b1;
      end else if (forced_pll44 && token_pll44 != token_seen_pll44) begin
        forced_pll44 <= 1'b0;
        pll48_blocked <= 1'b0;
      end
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
