`default_nettype none

// Datapath of the converter on dsp_clk: half-band interpolation into the
// history banks, the ratio loop and NCO, the polyphase filter on LANES MAC
// lanes, the output stage and the dsp-side registers.
module dsp_core #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_rst_n,
  input  logic         scan_en,

  // FIFO read side
  input  logic [9:0]   frame_count,
  input  logic         frame_valid,
  input  logic [191:0] frame_data,
  input  logic [9:0]   frame_number,
  output logic         frame_pop,

  // register access
  input  logic         req,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         resp,
  output logic         resp_error,
  output logic [31:0]  resp_rdata,

  // bit-clock mux
  output logic         source_select,
  input  logic         source_active,
  input  logic         source_switching,

  // dsp clock family
  input  logic         family_active,

  // events
  output logic         event_lock_gained,
  output logic         event_lock_lost,
  output logic         event_slip,
  output logic         event_out_overrun,

  // modulator port
  output logic [23:0]  mod_sample,
  output logic [2:0]   mod_channel,
  output logic         mod_valid,
  input  logic         mod_ready
);

  // The input reset restarts the half-band unit and the loop, not the frame timer.
  logic        restart_rst_n;

  assign restart_rst_n = rst_n & in_rst_n;

  // settings and status
  logic        port_enable;
  logic        table_valid;
  logic        manual;
  logic [31:0] ratio;
  logic [19:0] loop_ctrl;
  logic        locked;
  logic        restarting;
  logic        muted;
  logic [31:0] ratio_now;
  logic [31:0] nco_load;

  // frame timer and phase
  logic [5:0]  slot_cycle;
  logic [2:0]  slot_channel;
  logic [31:0] phase;

  // table access
  logic        coef_req;
  logic        coef_write;
  logic [10:0] coef_index;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;

  // history banks
  logic [3:0]       hist_we;
  logic [7:0]       hist_addr;
  logic [23:0]      hist_wdata;
  logic [6:0]       hist_newest;
  logic [3:0]       hist_r_en;
  logic [3:0][7:0]  hist_r_addr;
  logic [3:0][31:0] hist_r_rdata;

  // lanes
  logic [LANES-1:0][23:0] lane_sample;
  logic                   lane_sample_valid;
  logic                   lane_sample_first;
  logic [LANES-1:0][23:0] lane_coefficient;
  logic [LANES-1:0][55:0] lane_accumulator;
  logic [LANES-1:0]       lane_carry;

  // lane sum and monitor
  logic        sum_valid;
  logic [2:0]  sum_channel;
  logic [55:0] sum_sum;
  logic [55:0] sum_carry;
  logic        mac_count_valid;
  logic [7:0]  mac_count;
  logic        latency_valid;
  logic [7:0]  latency;

  dsp_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .in_rst_n(in_rst_n),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .resp(resp),
    .resp_error(resp_error),
    .resp_rdata(resp_rdata),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata),
    .port_enable(port_enable),
    .table_valid(table_valid),
    .manual(manual),
    .source_select(source_select),
    .ratio(ratio),
    .loop_ctrl(loop_ctrl),
    .locked(locked),
    .restarting(restarting),
    .source_switching(source_switching),
    .source_active(source_active),
    .family_active(family_active),
    .ratio_now(ratio_now),
    .nco_load(nco_load),
    .frame_count(frame_count),
    .mac_count_valid(mac_count_valid),
    .mac_count(mac_count),
    .latency_valid(latency_valid),
    .latency(latency),
    .muted(muted)
  );

  ratio_loop u_ratio_loop (
    .clk(clk),
    .rst_n(rst_n),
    .restart_rst_n(restart_rst_n),
    .frame_count(frame_count),
    .manual(manual),
    .ratio(ratio),
    .loop_ctrl(loop_ctrl),
    .family_active(family_active),
    .source_active(source_active),
    .source_switching(source_switching),
    .hist_newest(hist_newest),
    .table_valid(table_valid),
    .slot_cycle(slot_cycle),
    .slot_channel(slot_channel),
    .phase(phase),
    .ratio_now(ratio_now),
    .nco_load(nco_load),
    .locked(locked),
    .restarting(restarting),
    .muted(muted),
    .event_lock_gained(event_lock_gained),
    .event_lock_lost(event_lock_lost),
    .event_slip(event_slip)
  );

  halfband u_halfband (
    .clk(clk),
    .rst_n(restart_rst_n),
    .scan_en(scan_en),
    .frame_valid(frame_valid),
    .frame_data(frame_data),
    .frame_number(frame_number),
    .frame_pop(frame_pop),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_newest(hist_newest)
  );

  // history banks: RW port written by the half-band unit, R port read by the lanes
  for (genvar bank = 0; bank < 4; bank++) begin : g_hist_ram
    sram_256x32 u_hist_ram (
      .clk(clk),
      .scan_en(scan_en),
      .rw_en(hist_we[bank]),
      .rw_write(1'b1),
      .rw_wmask(4'b1111),
      .rw_addr(hist_addr),
      .rw_wdata({8'd0, hist_wdata}),
      .rw_rdata(),
      .r_en(hist_r_en[bank]),
      .r_addr(hist_r_addr[bank]),
      .r_rdata(hist_r_rdata[bank])
    );
  end

  polyphase #(
    .LANES(LANES)
  ) u_polyphase (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot_cycle(slot_cycle),
    .slot_channel(slot_channel),
    .phase(phase),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata),
    .hist_r_en(hist_r_en),
    .hist_r_addr(hist_r_addr),
    .hist_r_rdata(hist_r_rdata),
    .lane_sample(lane_sample),
    .lane_sample_valid(lane_sample_valid),
    .lane_sample_first(lane_sample_first),
    .lane_coefficient(lane_coefficient),
    .lane_accumulator(lane_accumulator),
    .lane_carry(lane_carry),
    .sum_valid(sum_valid),
    .sum_channel(sum_channel),
    .sum_sum(sum_sum),
    .sum_carry(sum_carry),
    .mac_count_valid(mac_count_valid),
    .mac_count(mac_count)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_mac_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .sample(lane_sample[lane]),
      .sample_valid(lane_sample_valid),
      .sample_first(lane_sample_first),
      .coefficient(lane_coefficient[lane]),
      .accumulator(lane_accumulator[lane]),
      .accumulator_carry(lane_carry[lane])
    );
  end

  output_stage u_output_stage (
    .clk(clk),
    .rst_n(rst_n),
    .sum_valid(sum_valid),
    .sum_channel(sum_channel),
    .sum_sum(sum_sum),
    .sum_carry(sum_carry),
    .port_enable(port_enable),
    .mute(muted),
    .slot_cycle(slot_cycle),
    .slot_channel(slot_channel),
    .mod_sample(mod_sample),
    .mod_channel(mod_channel),
    .mod_valid(mod_valid),
    .mod_ready(mod_ready),
    .event_overrun(event_out_overrun),
    .latency_valid(latency_valid),
    .latency(latency)
  );

endmodule

`default_nettype wire
