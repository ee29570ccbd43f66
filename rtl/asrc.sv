// Eight-channel asynchronous sample-rate converter: clock muxes, reset
// synchronizers, serial input capture and FIFO, the AHB-Lite slave and the
// datapath. A reset of either the dsp side or the input side restarts the
// FIFO and, through the datapath's input reset, the history and the loop, so
// the frame count and the history index always start together.
`default_nettype none

module asrc #(
  parameter int LANES = 4
) (
  // south edge
  input  logic        pll48_clk,
  input  logic        pll44_clk,
  input  logic        scan_clk,
  input  logic        dsp_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // west edge
  input  logic        i2s_bclk,
  input  logic        i2s_lrclk,
  input  logic [3:0]  i2s_sd,
  input  logic        aes_bclk,
  input  logic        aes_lrclk,
  input  logic [3:0]  aes_sd,
  input  logic        in_rst_n,

  // north edge
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // east edge
  output logic [23:0] mod_sample,
  output logic [2:0]  mod_channel,
  output logic        mod_valid,
  input  logic        mod_ready
);

  logic dsp_clk;
  logic in_bclk;
  logic ahb_clk;

  logic restart_n;
  logic dsp_reset_n;
  logic dsp_input_reset_n;
  logic fifo_read_reset_n;
  logic capture_reset_n;
  logic ahb_dsp_reset_n;
  logic ahb_input_reset_n;

  logic family;
  logic pll48_on;
  logic pll44_on;
  logic pll48_blocked;
  logic pll44_blocked;
  logic family_on;
  logic family_blocked;
  logic family_active;

  logic source_select;
  logic source_active;
  logic source_switching;
  logic aes_enabled;

  logic capture_write;
  logic [191:0] capture_data;
  logic fifo_overrun;
  logic [9:0] frame_count;
  logic frame_valid;
  logic [191:0] frame_data;
  logic [9:0] frame_number;
  logic frame_pop;

  logic request;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_rdata;
  logic req;
  logic req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic resp;
  logic resp_error;
  logic [31:0] resp_rdata;

  logic event_lock_gained;
  logic event_lock_lost;
  logic event_slip;
  logic event_out_overrun;
  logic ahb_lock_gained;
  logic ahb_lock_lost;
  logic ahb_slip;
  logic ahb_out_overrun;
  logic ahb_fifo_overrun;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Clocks
  dsp_clock_mux u_dsp_clock_mux (
    .pll48_clk     (pll48_clk),
    .pll44_clk     (pll44_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (dsp_rst_n),
    .select        (family),
    .clk_out       (dsp_clk),
    .pll48_on      (pll48_on),
    .pll44_on      (pll44_on),
    .pll48_blocked (pll48_blocked),
    .pll44_blocked (pll44_blocked)
  );

  bclk_mux u_bclk_mux (
    .clk         (dsp_clk),
    .rst_n       (dsp_input_reset_n),
    .i2s_bclk    (i2s_bclk),
    .aes_bclk    (aes_bclk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .select      (source_select),
    .clk_out     (in_bclk),
    .aes_enabled (aes_enabled),
    .active      (source_active),
    .switching   (source_switching)
  );

  test_clock_mux u_hclk_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ahb_clk)
  );

  // Resets. Either reset restarts the FIFO on both of its clocks. The bus side
  // sees the datapath's resets only at hclk edges, so that its transfer logic,
  // which runs on hresetn, never samples a handshake that is being cleared.
  assign restart_n = dsp_rst_n & in_rst_n;

  reset_sync u_reset_dsp (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (dsp_reset_n)
  );

  reset_sync u_reset_dsp_input (
    .clk       (dsp_clk),
    .rst_n_in  (in_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (dsp_input_reset_n)
  );

  reset_sync u_reset_capture (
    .clk       (in_bclk),
    .rst_n_in  (restart_n),
    .scan_mode (scan_mode),
    .rst_n_out (capture_reset_n)
  );

  reset_sync_clocked u_reset_ahb_dsp (
    .clk       (ahb_clk),
    .rst_n_in  (dsp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ahb_dsp_reset_n)
  );

  reset_sync_clocked u_reset_ahb_input (
    .clk       (ahb_clk),
    .rst_n_in  (in_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ahb_input_reset_n)
  );

  // The FIFO read side is released in the same cycle as the datapath's
  // restart, which combines the same two synchronized resets
  assign fifo_read_reset_n = dsp_reset_n & dsp_input_reset_n;

  // Active family seen on dsp_clk
  sync_bit u_sync_family_on (
    .clk   (dsp_clk),
    .rst_n (dsp_reset_n),
    .d     (pll44_on),
    .q     (family_on)
  );

  sync_bit u_sync_family_blocked (
    .clk   (dsp_clk),
    .rst_n (dsp_reset_n),
    .d     (pll44_blocked),
    .q     (family_blocked)
  );

  assign family_active = family_on & ~family_blocked;

  // Serial input and FIFO
  input_capture u_input_capture (
    .clk         (in_bclk),
    .rst_n       (capture_reset_n),
    .aes         (aes_enabled),
    .i2s_lrclk   (i2s_lrclk),
    .i2s_sd      (i2s_sd),
    .aes_lrclk   (aes_lrclk),
    .aes_sd      (aes_sd),
    .frame_write (capture_write),
    .frame_data  (capture_data)
  );

  sample_fifo u_sample_fifo (
    .write_clk    (in_bclk),
    .write_rst_n  (capture_reset_n),
    .write        (capture_write),
    .write_data   (capture_data),
    .overrun      (fifo_overrun),
    .read_clk     (dsp_clk),
    .read_rst_n   (fifo_read_reset_n),
    .frame_count  (frame_count),
    .frame_valid  (frame_valid),
    .frame_data   (frame_data),
    .frame_number (frame_number),
    .frame_pop    (frame_pop)
  );

  // Register access
  ahb_slave u_ahb_slave (
    .hclk               (ahb_clk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .dsp_reset_n        (ahb_dsp_reset_n),
    .input_reset_n      (ahb_input_reset_n),
    .event_lock_gained  (ahb_lock_gained),
    .event_lock_lost    (ahb_lock_lost),
    .event_slip         (ahb_slip),
    .event_out_overrun  (ahb_out_overrun),
    .event_fifo_overrun (ahb_fifo_overrun),
    .family             (family),
    .pll48_on           (pll48_on),
    .pll44_on           (pll44_on),
    .pll48_blocked      (pll48_blocked),
    .pll44_blocked      (pll44_blocked),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_rdata     (response_rdata)
  );

  dsp_port u_dsp_port (
    .clk             (dsp_clk),
    .rst_n           (dsp_reset_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp            (resp),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata)
  );

  // Events to hclk
  pulse_sync u_pulse_lock_gained (
    .source_clk   (dsp_clk),
    .source_rst_n (dsp_reset_n),
    .source_pulse (event_lock_gained),
    .target_clk   (ahb_clk),
    .target_pulse (ahb_lock_gained)
  );

  pulse_sync u_pulse_lock_lost (
    .source_clk   (dsp_clk),
    .source_rst_n (dsp_reset_n),
    .source_pulse (event_lock_lost),
    .target_clk   (ahb_clk),
    .target_pulse (ahb_lock_lost)
  );

  pulse_sync u_pulse_slip (
    .source_clk   (dsp_clk),
    .source_rst_n (dsp_reset_n),
    .source_pulse (event_slip),
    .target_clk   (ahb_clk),
    .target_pulse (ahb_slip)
  );

  pulse_sync u_pulse_out_overrun (
    .source_clk   (dsp_clk),
    .source_rst_n (dsp_reset_n),
    .source_pulse (event_out_overrun),
    .target_clk   (ahb_clk),
    .target_pulse (ahb_out_overrun)
  );

  pulse_sync u_pulse_fifo_overrun (
    .source_clk   (in_bclk),
    .source_rst_n (capture_reset_n),
    .source_pulse (fifo_overrun),
    .target_clk   (ahb_clk),
    .target_pulse (ahb_fifo_overrun)
  );

  // Datapath
  dsp_core #(
    .LANES (LANES)
  ) u_dsp_core (
    .clk               (dsp_clk),
    .rst_n             (dsp_reset_n),
    .in_rst_n          (dsp_input_reset_n),
    .scan_en           (scan_en),
    .frame_count       (frame_count),
    .frame_valid       (frame_valid),
    .frame_data        (frame_data),
    .frame_number      (frame_number),
    .frame_pop         (frame_pop),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .resp              (resp),
    .resp_error        (resp_error),
    .resp_rdata        (resp_rdata),
    .source_select     (source_select),
    .source_active     (source_active),
    .source_switching  (source_switching),
    .family_active     (family_active),
    .event_lock_gained (event_lock_gained),
    .event_lock_lost   (event_lock_lost),
    .event_slip        (event_slip),
    .event_out_overrun (event_out_overrun),
    .mod_sample        (mod_sample),
    .mod_channel       (mod_channel),
    .mod_valid         (mod_valid),
    .mod_ready         (mod_ready)
  );

endmodule

`default_nettype wire
