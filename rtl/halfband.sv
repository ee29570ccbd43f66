`default_nettype none

// Two half-band interpolators on one multiplier. For each channel of an input
// frame n the sequencer takes 31 cycles: it writes x[n] to the half-band
// history, reads 16 symmetric pairs for the odd stage-1 output, writes y1[2n],
// reads 6 pairs for y2[4n+1], writes y1[2n+1], which is rounded by then, and
// reads 6 pairs for y2[4n+3]. The pre-add feeds a 25x24 Booth multiplier with a 54-bit
// accumulator. The four 4x-rate samples go to history index 4n..4n+3, one per
// history bank, and the even ones are copies of y1 read on the way.
module halfband (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // input frames
  input  logic         frame_valid,
  input  logic [191:0] frame_data,
  input  logic [9:0]   frame_number,
  output logic         frame_pop,

  // history banks, RW ports
  output logic [3:0]   hist_we,
  output logic [7:0]   hist_addr,
  output logic [23:0]  hist_wdata,

  // newest history index written
  output logic [6:0]   hist_newest
);

  import halfband_coefficients::G1;
  import halfband_coefficients::G2;

  localparam logic [1:0] KIND_Y1 = 2'd0;
  localparam logic [1:0] KIND_Y2_EARLY = 2'd1;
  localparam logic [1:0] KIND_Y2_LATE = 2'd2;

  // sequencer
  logic       busy;
  logic [2:0] channel;
  logic [4:0] step;
  logic [4:0] frame_index;
  logic       channel_end;
  logic       frame_end;

  assign channel_end = step == 5'd30;
  assign frame_end = channel_end & (channel == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      channel <= 3'd0;
      step <= 5'd0;
      frame_index <= 5'd0;
    end else if (!busy || frame_end) begin
      busy <= frame_valid;
      channel <= 3'd0;
      step <= 5'd0;
      frame_index <= frame_number[4:0];
    end else if (channel_end) begin
      channel <= channel + 3'd1;
      step <= 5'd0;
    end else begin
      step <= step + 5'd1;
    end
  end

  // the frame is held at the FIFO head until its last channel has taken x[n]
  assign frame_pop = busy & (step == 5'd0) & (channel == 3'd7);

  // step decode: history words, x at 64c + n mod 32, y1 at 64c + 32 + m mod 16
  logic [4:0]  stage1_index;
  logic [3:0]  stage2_index;
  logic [3:0]  y1_even;
  logic [4:0]  x_older;
  logic [4:0]  x_newer;
  logic [3:0]  y1_older;
  logic [3:0]  y1_newer;
  logic        op_write;
  logic        op_mac;
  logic [8:0]  op_rw_addr;
  logic [8:0]  op_r_addr;
  logic [23:0] op_wdata;
  logic [4:0]  op_coefficient;
  logic        op_first;
  logic        op_last;
  logic [1:0]  op_kind;
  logic        op_capture;
  logic        op_copy_early;
  logic        op_copy_late;

  logic [23:0] y1_even_sample;
  logic [23:0] result;

  assign stage1_index = step - 5'd1;
  assign y1_even = {frame_index[2:0], 1'b0};
  assign x_older = frame_index - 5'd16 - stage1_index;
  assign x_newer = frame_index - 5'd15 + stage1_index;

  always_comb begin
    op_write = 1'b0;
    op_mac = 1'b0;
    op_rw_addr = {channel, 1'b0, x_older};
    op_r_addr = {channel, 1'b0, x_newer};
    op_wdata = y1_even_sample;
    op_coefficient = {1'b0, stage1_index[3:0]};
    op_first = 1'b0;
    op_last = 1'b0;
    op_kind = KIND_Y1;
    op_capture = 1'b0;
    op_copy_early = 1'b0;
    op_copy_late = 1'b0;
    stage2_index = 4'd0;
    y1_older = 4'd0;
    y1_newer = 4'd0;
    if (step == 5'd0) begin
      op_write = 1'b1;
      op_rw_addr = {channel, 1'b0, frame_index};
      op_wdata = frame_data[24 * channel +: 24];
    end else if (step <= 5'd16) begin
      op_mac = 1'b1;
      op_first = step == 5'd1;
      op_last = step == 5'd16;
      op_capture = step == 5'd1;
    end else if (step == 5'd17) begin
      op_write = 1'b1;
      op_rw_addr = {channel, 2'b10, y1_even};
    end else if (step == 5'd24) begin
      op_write = 1'b1;
      op_rw_addr = {channel, 2'b10, y1_even + 4'd1};
      op_wdata = result;
    end else begin
      op_mac = 1'b1;
      if (step <= 5'd23) begin
        // y2[4n+1], m = 2n
        stage2_index = 4'(step - 5'd18);
        y1_older = y1_even - 4'd6 - stage2_index;
        y1_newer = y1_even - 4'd5 + stage2_index;
        op_kind = KIND_Y2_EARLY;
        op_first = step == 5'd18;
        op_last = step == 5'd23;
        op_copy_early = step == 5'd18;
      end else begin
        // y2[4n+3], m = 2n + 1
        stage2_index = 4'(step - 5'd25);
        y1_older = y1_even - 4'd5 - stage2_index;
        y1_newer = y1_even - 4'd4 + stage2_index;
        op_kind = KIND_Y2_LATE;
        op_first = step == 5'd25;
        op_last = step == 5'd30;
        op_copy_late = step == 5'd25;
      end
      op_rw_addr = {channel, 2'b10, y1_older};
      op_r_addr = {channel, 2'b10, y1_newer};
      op_coefficient = {1'b1, stage2_index};
    end
  end

  // issue stage drives the macro pins from flops
  logic        issue_rw_en;
  logic        issue_write;
  logic        issue_r_en;
  logic [8:0]  issue_rw_addr;
  logic [8:0]  issue_r_addr;
  logic [23:0] issue_wdata;
  logic [31:0] rw_rdata;
  logic [31:0] r_rdata;

  // operation tags: issue, macro read, pre-add
  logic [2:0]       tag_mac;
  logic [2:0]       tag_capture;
  logic [2:0]       tag_copy_early;
  logic [2:0]       tag_copy_late;
  logic [2:0][4:0]  tag_coefficient;
  logic [2:0]       tag_first;
  logic [2:0]       tag_last;
  logic [2:0][1:0]  tag_kind;
  logic [2:0][2:0]  tag_channel;
  logic [2:0][4:0]  tag_frame;

  logic issue_op;

  assign issue_op = busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_rw_en <= 1'b0;
      issue_write <= 1'b0;
      issue_r_en <= 1'b0;
      tag_mac <= '0;
      tag_capture <= '0;
      tag_copy_early <= '0;
      tag_copy_late <= '0;
    end else begin
      issue_rw_en <= issue_op & (op_write | op_mac);
      issue_write <= issue_op & op_write;
      issue_r_en <= issue_op & op_mac;
      tag_mac <= {tag_mac[1:0], issue_op & op_mac};
      tag_capture <= {tag_capture[1:0], issue_op & op_capture};
      tag_copy_early <= {tag_copy_early[1:0], issue_op & op_copy_early};
      tag_copy_late <= {tag_copy_late[1:0], issue_op & op_copy_late};
    end
  end

  // Datapath registers run on a gated clock while a frame is in work, so the
  // unit is still between frames (most of the time below 192 kHz input).
  logic       pipe_clk;
  logic [3:0] mac_valid;
  logic       pipe_active;

  assign pipe_active = busy | (|tag_mac) | (|tag_capture) | (|tag_copy_early) | (|tag_copy_late) | (|mac_valid) | (|hist_we);

  clock_gate u_gate (
    .clk(clk),
    .enable(pipe_active),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    issue_rw_addr <= op_rw_addr;
    issue_r_addr <= op_r_addr;
    issue_wdata <= op_wdata;
    tag_coefficient <= {tag_coefficient[1:0], op_coefficient};
    tag_first <= {tag_first[1:0], op_first};
    tag_last <= {tag_last[1:0], op_last};
    tag_kind <= {tag_kind[1:0], op_kind};
    tag_channel <= {tag_channel[1:0], channel};
    tag_frame <= {tag_frame[1:0], frame_index};
  end

  sram_512x32 u_hb_ram (
    .clk(clk),
    .scan_en(scan_en),
    .rw_en(issue_rw_en),
    .rw_write(issue_write),
    .rw_wmask(4'b1111),
    .rw_addr(issue_rw_addr),
    .rw_wdata({8'd0, issue_wdata}),
    .rw_rdata(rw_rdata),
    .r_en(issue_r_en),
    .r_addr(issue_r_addr),
    .r_rdata(r_rdata)
  );

  // pre-add and coefficient
  logic [24:0] pair_sum;
  logic [23:0] coefficient;
  logic [23:0] table_value;

  always_comb begin
    table_value = G1[tag_coefficient[2][3:0]];
    if (tag_coefficient[2][4]) begin
      table_value = 24'd0;
      for (int index = 0; index < 6; index++) begin
        if (tag_coefficient[2][2:0] == 3'(index)) begin
          table_value = G2[index];
        end
      end
    end
  end

  // MAC stage tags: multiply, add, accumulate, round
  logic [2:0]       mac_first;
  logic [3:0]       mac_last;
  logic [3:0][1:0]  mac_kind;
  logic [3:0][2:0]  mac_channel;
  logic [3:0][4:0]  mac_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= '0;
    end else begin
      mac_valid <= {mac_valid[2:0], tag_mac[2]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    mac_first <= {mac_first[1:0], tag_first[2]};
    mac_last <= {mac_last[2:0], tag_last[2]};
    mac_kind <= {mac_kind[2:0], tag_kind[2]};
    mac_channel <= {mac_channel[2:0], tag_channel[2]};
    mac_frame <= {mac_frame[2:0], tag_frame[2]};
  end

  logic [48:0] booth_sum;
  logic [48:0] booth_carry;
  logic [48:0] partial_sum;
  logic [48:0] partial_carry;
  logic [48:0] product;
  logic [53:0] accumulator;
  logic [53:0] accumulator_sum;
  logic [53:0] accumulator_next;
  logic [30:0] rounded_wide;
  logic        saturate;
  logic [23:0] rounded;
  logic        result_load;

  booth_multiplier #(
    .A_WIDTH(25),
    .B_WIDTH(24)
  ) u_multiplier (
    .a(pair_sum),
    .b(coefficient),
    .sum(booth_sum),
    .carry(booth_carry)
  );

  assign accumulator_sum = accumulator + {{5{product[48]}}, product};
  assign accumulator_next = mac_first[2] ? {{5{product[48]}}, product} : accumulator_sum;

  // round: add half, keep bits 53..23, saturate to 24 bits
  assign rounded_wide = accumulator[53:23] + {30'd0, accumulator[22]};
  assign saturate = rounded_wide[30:23] != {8{rounded_wide[23]}};
  assign rounded = saturate ? {accumulator[53], {23{~accumulator[53]}}} : rounded_wide[23:0];
  assign result_load = mac_valid[3] & mac_last[3];

  always_ff @(posedge pipe_clk) begin
    pair_sum <= {rw_rdata[23], rw_rdata[23:0]} + {r_rdata[23], r_rdata[23:0]};
    coefficient <= table_value;
    partial_sum <= booth_sum;
    partial_carry <= booth_carry;
    product <= partial_sum + partial_carry;
    accumulator <= accumulator_next;
    if (result_load) begin
      result <= rounded;
    end
    if (tag_capture[2]) begin
      y1_even_sample <= rw_rdata[23:0];
    end
  end

  // history writes, one bank at a time
  logic       write_early;
  logic       write_late;

  assign write_early = result_load & (mac_kind[3] == KIND_Y2_EARLY);
  assign write_late = result_load & (mac_kind[3] == KIND_Y2_LATE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_we <= 4'd0;
      hist_newest <= 7'd0;
    end else begin
      hist_we <= {write_late, tag_copy_late[2], write_early, tag_copy_early[2]};
      if (write_late & (mac_channel[3] == 3'd7)) begin
        hist_newest <= {mac_frame[3], 2'b11};
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (result_load) begin
      hist_addr <= {mac_channel[3], mac_frame[3]};
      hist_wdata <= rounded;
    end else begin
      hist_addr <= {tag_channel[2], tag_frame[2]};
      hist_wdata <= rw_rdata[23:0];
    end
  end

endmodule

`default_nettype wire
