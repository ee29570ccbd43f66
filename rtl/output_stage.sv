`default_nettype none

// Rounding and the modulator port. The lane sum is rounded to 24 bits with
// saturation, zeroed while muted, and held in the port register that drives
// mod_sample or in an 8-entry FIFO behind it. mod_ready only clears mod_valid,
// so the port register reloads from the FIFO one cycle after each transfer,
// and the eighth entry takes the sample that arrives in the transfer's cycle. The latency of each channel-sample is measured from its
// start cycle in the output frame to the load of the port register.
module output_stage (
  input  logic        clk,
  input  logic        rst_n,

  // lane sum, carry-save
  input  logic        sum_valid,
  input  logic [2:0]  sum_channel,
  input  logic [55:0] sum_sum,
  input  logic [55:0] sum_carry,

  // control
  input  logic        port_enable,
  input  logic        mute,
  input  logic [5:0]  slot_cycle,
  input  logic [2:0]  slot_channel,

  // modulator port
  output logic [23:0] mod_sample,
  output logic [2:0]  mod_channel,
  output logic        mod_valid,
  input  logic        mod_ready,

  // monitor
  output logic        event_overrun,
  output logic        latency_valid,
  output logic [7:0]  latency
);

  localparam int DEPTH = 8;

  // rounding: add half (already in the lane sum), shift by 23, saturate
  logic [55:0] total;
  logic        saturate;
  logic [23:0] rounded_value;
  logic        rounded_valid;
  logic [2:0]  rounded_channel;
  logic [23:0] rounded;

  assign total = sum_sum + sum_carry;
  assign saturate = total[55:46] != {10{total[46]}};
  assign rounded_value = saturate ? {total[55], {23{~total[55]}}} : total[46:23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      rounded_channel <= 3'd0;
    end else begin
      rounded_valid <= sum_valid;
      if (sum_valid) begin
        rounded_channel <= sum_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      rounded <= mute ? 24'd0 : rounded_value;
    end
  end

  // buffer
  logic [DEPTH-1:0][23:0] fifo_sample;
  logic [DEPTH-1:0][2:0]  fifo_channel;
  logic [2:0]             read_pointer;
  logic [2:0]             write_pointer;
  logic [3:0]             count;
  logic                   port_open;
  logic                   accept;
  logic                   fifo_empty;
  logic                   load_from_fifo;
  logic                   bypass;
  logic                   push;
  logic                   load;
  logic [2:0]             load_channel;
  logic [23:0]            head_sample;
  logic [2:0]             head_channel;

  // FIFO head
  always_comb begin
    head_sample = fifo_sample[0];
    head_channel = fifo_channel[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == 3'(entry)) begin
        head_sample = fifo_sample[entry];
        head_channel = fifo_channel[entry];
      end
    end
  end

  // after PORT_EN is set the stream starts with channel 0
  assign accept = rounded_valid & port_enable & (port_open | (rounded_channel == 3'd0));
  assign fifo_empty = count == 4'd0;
  assign load_from_fifo = port_enable & ~mod_valid & ~fifo_empty;
  assign bypass = accept & ~mod_valid & fifo_empty;
  assign push = accept & ~bypass & ((count != 4'(DEPTH)) | load_from_fifo);
  assign load = load_from_fifo | bypass;
  assign load_channel = load_from_fifo ? head_channel : rounded_channel;

  function automatic logic [2:0] next_pointer(logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
      port_open <= 1'b0;
      mod_valid <= 1'b0;
      mod_sample <= 24'd0;
      mod_channel <= 3'd0;
      event_overrun <= 1'b0;
    end else begin
      event_overrun <= accept & ~bypass & ~push;
      if (!port_enable) begin
        read_pointer <= 3'd0;
        write_pointer <= 3'd0;
        count <= 4'd0;
        port_open <= 1'b0;
        mod_valid <= 1'b0;
      end else begin
        port_open <= port_open | accept;
        if (push) begin
          write_pointer <= next_pointer(write_pointer);
        end
        if (load_from_fifo) begin
          read_pointer <= next_pointer(read_pointer);
        end
        count <= count + 4'(push) - 4'(load_from_fifo);
        if (mod_valid) begin
          mod_valid <= ~mod_ready;
        end else begin
          mod_valid <= load;
        end
        if (load_from_fifo) begin
          mod_sample <= head_sample;
          mod_channel <= head_channel;
        end else if (bypass) begin
          mod_sample <= rounded;
          mod_channel <= rounded_channel;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push & (write_pointer == 3'(entry))) begin
        fifo_sample[entry] <= rounded;
        fifo_channel[entry] <= rounded_channel;
      end
    end
  end

  // latency in cycles, modulo one output frame
  logic [2:0] channel_distance;
  logic [8:0] latency_cycles;

  assign channel_distance = slot_channel - load_channel;
  assign latency_cycles = 9'(channel_distance) * 9'd54 + 9'(slot_cycle) + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_valid <= 1'b0;
      latency <= 8'd0;
    end else begin
      latency_valid <= load;
      if (load) begin
        latency <= (latency_cycles > 9'd255) ? 8'd255 : latency_cycles[7:0];
      end
    end
  end

endmodule

`default_nettype wire
