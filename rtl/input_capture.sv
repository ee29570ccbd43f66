// Deserializer for the four serial audio lines of the selected source.
// Each lrclk slot carries one 24-bit sample MSB first, starting at the first
// bit clock after the lrclk change for AES3 and one bit clock later for I2S.
// The AES3 receiver's lrclk is taken inverted, since it is high for channel A.
// A frame is handed to the FIFO on the edge where the sampled lrclk is first
// seen low again, straight from the shift registers, and only once a whole
// frame has been seen since reset or since the source changed.
`default_nettype none

module input_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aes,
  input  logic         i2s_lrclk,
  input  logic [3:0]   i2s_sd,
  input  logic         aes_lrclk,
  input  logic [3:0]   aes_sd,
  output logic         frame_write,
  output logic [191:0] frame_data
);

  logic lrclk_sample;
  logic [3:0] data_sample;
  logic lrclk_last;
  logic aes_last;
  logic [5:0] position;
  logic framed;
  logic [23:0] shift [8];

  logic source_kept;
  logic slot_start;
  logic [5:0] position_now;
  logic [5:0] bit_index;
  logic in_sample;

  // Pin samples of the selected source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrclk_sample <= 1'b0;
      data_sample <= '0;
    end else begin
      lrclk_sample <= aes ? ~aes_lrclk : i2s_lrclk;
      data_sample <= aes ? aes_sd : i2s_sd;
    end
  end

  // Bit position within the slot
  assign source_kept = aes == aes_last;
  assign slot_start = lrclk_sample != lrclk_last;
  assign position_now = slot_start ? 6'd0 : ((position == 6'd63) ? 6'd63 : position + 6'd1);
  assign bit_index = aes ? position_now : position_now - 6'd1;
  assign in_sample = (aes || position_now != 6'd0) && (bit_index < 6'd24);
  assign frame_write = slot_start && !lrclk_sample && framed && source_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrclk_last <= 1'b0;
      aes_last <= 1'b0;
      position <= 6'd63;
      framed <= 1'b0;
    end else begin
      // A source change clears the last level, as reset does, so that the new
      // source's first level can only look like a rising lrclk. The first edge
      // of the new bit clock writes no frame of the old source either.
      lrclk_last <= source_kept ? lrclk_sample : 1'b0;
      aes_last <= aes;
      position <= position_now;

      if (aes != aes_last) begin
        framed <= 1'b0;
      end else if (slot_start && !lrclk_sample) begin
        framed <= 1'b1;
      end
    end
  end

  // Channel 2L in the low slot of line L, channel 2L + 1 in the high slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 8; channel++) begin
        shift[channel] <= '0;
      end
    end else if (in_sample) begin
      for (int line = 0; line < 4; line++) begin
        shift[2 * line + lrclk_sample] <= {shift[2 * line + lrclk_sample][22:0], data_sample[line]};
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      frame_data[24 * channel +: 24] = shift[channel];
    end
  end

endmodule

`default_nettype wire
