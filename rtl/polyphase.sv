`default_nettype none

// Polyphase filter control and the coefficient banks. Channel c starts at cycle
// 54c of the output frame and steps through the 64 taps, LANES at a time: the
// coefficient banks are read in the step itself, the history banks three steps
// later so that each sample meets its interpolated coefficient at the lane.
// Table entry h[32k + p] lives in bank k mod 4 at word 32(k / 4) + p, and the
// history index x mod 4 selects the history bank, whatever LANES is. Idle
// cycles of a bank's RW port serve bus accesses to the table, and the lane
// accumulators meet in a carry-save lane sum at the end.
module polyphase #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // output frame timer and NCO phase
  input  logic [5:0]                  slot_cycle,
  input  logic [2:0]                  slot_channel,
  input  logic [31:0]                 phase,

  // bus access to the table
  input  logic                        coef_req,
  input  logic                        coef_write,
  input  logic [10:0]                 coef_index,
  input  logic [31:0]                 coef_wdata,
  output logic                        coef_done,
  output logic [31:0]                 coef_rdata,

  // history banks, R ports
  output logic [3:0]                  hist_r_en,
  output logic [3:0][7:0]             hist_r_addr,
  input  logic [3:0][31:0]            hist_r_rdata,

  // lanes
  output logic [LANES-1:0][23:0]      lane_sample,
  output logic                        lane_sample_valid,
  output logic                        lane_sample_first,
  output logic [LANES-1:0][23:0]      lane_coefficient,
  input  logic [LANES-1:0][55:0]      lane_accumulator,
  input  logic [LANES-1:0]            lane_carry,

  // lane sum, carry-save, 2^-46 units with the rounding half included
  output logic                        sum_valid,
  output logic [2:0]                  sum_channel,
  output logic [55:0]                 sum_sum,
  output logic [55:0]                 sum_carry,

  // MAC cycles of the last channel-sample
  output logic                        mac_count_valid,
  output logic [7:0]                  mac_count
);

  localparam int STEPS = 64 / LANES;
  localparam int PAIRS = 4 / LANES;
  localparam int LAST_STAGE = 9;
  localparam int SUM_ROWS = 2 * LANES + 1;
  localparam int LANE_BITS = $clog2(LANES);

  // NCO fields
  logic [4:0]  read_word;
  logic [1:0]  read_bank;
  logic [4:0]  table_phase;
  logic [15:0] fraction;
  logic        phase_last;

  assign read_word = phase[31:27];
  assign read_bank = phase[26:25];
  assign table_phase = phase[24:20];
  assign fraction = phase[19:4];
  assign phase_last = &table_phase;

  // step tags; stage 0 comes from the frame timer, stage s is s cycles later
  logic                          start_valid;
  logic [4:0]                    start_index;
  logic [LAST_STAGE:0]           step_valid;
  logic [LAST_STAGE:0][4:0]      step_index;
  logic [LAST_STAGE:0][2:0]      step_channel;
  logic [LAST_STAGE:1]           valid_q;
  logic [LAST_STAGE:1][4:0]      index_q;
  logic [LAST_STAGE:1][2:0]      channel_q;

  assign start_valid = slot_cycle < 6'(STEPS);
  assign start_index = slot_cycle[4:0];
  assign step_valid = {valid_q, start_valid};
  assign step_index = {index_q, start_index};
  assign step_channel = {channel_q, slot_channel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      index_q <= '0;
      channel_q <= '0;
    end else begin
      valid_q <= step_valid[LAST_STAGE-1:0];
      index_q <= step_index[LAST_STAGE-1:0];
      channel_q <= step_channel[LAST_STAGE-1:0];
    end
  end

  function automatic logic [3:0] group_of(logic [4:0] index);
    return 4'(index / 5'(PAIRS));
  endfunction

  function automatic logic [1:0] pair_of(logic [4:0] index);
    return 2'(index % 5'(PAIRS));
  endfunction

  // slot of lane L at a step: tap k = LANES * index + L has k mod 4 = slot
  function automatic logic [1:0] slot_of(int lane, logic [4:0] index);
    return 2'(lane + LANES * int'(pair_of(index)));
  endfunction

  // coefficient banks
  logic [3:0]       lane_rw;
  logic [3:0]       coef_rw_en;
  logic [3:0]       coef_rw_write;
  logic [3:0][8:0]  coef_rw_addr;
  logic [3:0]       coef_r_en;
  logic [3:0][8:0]  coef_r_addr;
  logic [3:0][31:0] coef_rw_rdata;
  logic [3:0][31:0] coef_r_rdata;

  // bus access state
  logic             access_issue;
  logic             access_wait;
  logic             access_read;
  logic [1:0]       access_bank;

  assign access_bank = coef_index[6:5];

  for (genvar bank = 0; bank < 4; bank++) begin : g_coef_ram
    logic       previous_rw;
    logic [3:0] group;

    assign group = group_of(step_index[0]);
    assign lane_rw[bank] = step_valid[0] & (pair_of(step_index[0]) == 2'(bank / LANES));
    assign previous_rw = lane_rw[(bank + 3) % 4];

    // The bus takes the RW port only in a cycle the lanes leave free.
    assign coef_rw_en[bank] = lane_rw[bank] | access_issue & (access_bank == 2'(bank));
    assign coef_rw_write[bank] = ~lane_rw[bank] & coef_write;
    assign coef_rw_addr[bank] = lane_rw[bank] ? {group, table_phase} : {coef_index[10:7], coef_index[4:0]};

    // At phase 31 the partner h[n+1] is phase 0 of tap k + 1, so each bank's
    // R port serves the lane of the bank below it.
    always_comb begin
      if (phase_last) begin
        coef_r_en[bank] = previous_rw;
        coef_r_addr[bank] = (bank == 0) ? {group + 4'd1, 5'd0} : {group, 5'd0};
      end else begin
        coef_r_en[bank] = lane_rw[bank];
        coef_r_addr[bank] = {group, table_phase + 5'd1};
      end
    end

    sram_512x32 u_coef_ram (
      .clk(clk),
      .scan_en(scan_en),
      .rw_en(coef_rw_en[bank]),
      .rw_write(coef_rw_write[bank]),
      .rw_wmask(4'b1111),
      .rw_addr(coef_rw_addr[bank]),
      .rw_wdata(coef_wdata),
      .rw_rdata(coef_rw_rdata[bank]),
      .r_en(coef_r_en[bank]),
      .r_addr(coef_r_addr[bank]),
      .r_rdata(coef_r_rdata[bank])
    );
  end

  // bus access: issue in a free cycle, answer when the read word is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_wait <= 1'b0;
      access_read <= 1'b0;
    end else begin
      access_wait <= access_issue;
      access_read <= access_wait;
    end
  end

  assign access_issue = coef_req & ~access_wait & ~access_read & ~lane_rw[access_bank];
  assign coef_done = access_read;
  assign coef_rdata = coef_rw_rdata[access_bank];

  // history banks: issued at stage 3, one sample per lane and step
  logic [3:0] hist_group;
  logic [1:0] hist_pair;

  assign hist_group = group_of(step_index[3]);
  assign hist_pair = pair_of(step_index[3]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_hist_read
    logic [1:0] slot;
    logic       wrap;

    // lane slot t reads index i - 4g - t, which is in bank (i - t) mod 4
    assign slot = read_bank - 2'(bank);
    assign wrap = 2'(bank) > read_bank;
    assign hist_r_en[bank] = step_valid[3] & ((slot >> LANE_BITS) == hist_pair);
    assign hist_r_addr[bank] = {step_channel[3], read_word - 5'(hist_group) - 5'(wrap)};
  end

  // transport to the lanes
  logic last_coefficient;

  assign last_coefficient = step_index[2] == 5'(STEPS - 1);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  coef_slot;
    logic [1:0]  next_slot;
    logic [1:0]  sample_slot;
    logic [23:0] entry;
    logic [23:0] next_entry;

    assign coef_slot = slot_of(lane, step_index[2]);
    assign next_slot = phase_last ? coef_slot + 2'd1 : coef_slot;
    assign entry = coef_rw_rdata[coef_slot][23:0];

    // h[2048] is zero
    assign next_entry = (phase_last & last_coefficient & (coef_slot == 2'd3)) ? 24'd0 : coef_r_rdata[next_slot][23:0];

    coefficient_interpolator u_interpolator (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .entry_valid(step_valid[2]),
      .entry(entry),
      .next_entry(next_entry),
      .fraction(fraction),
      .coefficient(lane_coefficient[lane])
    );

    assign sample_slot = read_bank - slot_of(lane, step_index[5]);
    assign lane_sample[lane] = hist_r_rdata[sample_slot][23:0];
  end

  assign lane_sample_valid = step_valid[5];
  assign lane_sample_first = step_index[5] == 5'd0;

  // MAC cycles of a channel-sample, counted at the accumulate stage
  logic [7:0] mac_counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_counter <= 8'd0;
      mac_count_valid <= 1'b0;
      mac_count <= 8'd0;
    end else begin
      mac_count_valid <= 1'b0;
      if (step_valid[8]) begin
        if (step_index[8] == 5'd0) begin
          mac_counter <= 8'd1;
        end else begin
          mac_counter <= mac_counter + 8'd1;
        end
        if (step_index[8] == 5'(STEPS - 1)) begin
          mac_count_valid <= 1'b1;
          mac_count <= (step_index[8] == 5'd0) ? 8'd1 : mac_counter + 8'd1;
        end
      end
    end
  end

  // lane sum, after the last accumulate
  logic [SUM_ROWS-1:0][55:0] sum_rows;
  logic [55:0]               tree_sum;
  logic [55:0]               tree_carry;
  logic                      sum_enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum_rows
    assign sum_rows[2 * lane] = lane_accumulator[lane];
    assign sum_rows[2 * lane + 1] = {27'd0, lane_carry[lane], 28'd0};
  end
  assign sum_rows[SUM_ROWS-1] = 56'd1 << 22;

  carry_save_tree #(
    .WIDTH(56),
    .ROWS(SUM_ROWS)
  ) u_lane_sum (
    .rows(sum_rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  assign sum_enable = step_valid[LAST_STAGE] & (step_index[LAST_STAGE] == 5'(STEPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_channel <= 3'd0;
    end else begin
      sum_valid <= sum_enable;
      if (sum_enable) begin
        sum_channel <= step_channel[LAST_STAGE];
      end
    end
  end

  // the sum registers load once a channel-sample
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_sum <= tree_sum;
    sum_carry <= tree_carry;
  end

endmodule

`default_nettype wire
