// Asynchronous FIFO of four input frames from in_bclk to dsp_clk. The write
// pointer is a 10-bit count of the frames written, kept in Gray code, and its
// synchronized value is the input frame count of the ratio loop. Frames are
// numbered from 1 after a restart, so the frame at the head carries the count
// that its own write produced. A frame that finds the FIFO full is dropped
// and raises the overrun event.
`default_nettype none

module sample_fifo (
  // in_bclk side
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write,
  input  logic [191:0] write_data,
  output logic         overrun,

  // dsp_clk side
  input  logic         read_clk,
  input  logic         read_rst_n,
  output logic [9:0]   frame_count,
  output logic         frame_valid,
  output logic [191:0] frame_data,
  output logic [9:0]   frame_number,
  input  logic         frame_pop
);

  logic [191:0] store [4];
  logic [9:0] write_count;
  logic [9:0] write_gray;
  logic [2:0] read_gray_seen;
  logic [2:0] read_seen;
  logic full;

  logic [9:0] read_count;
  logic [2:0] read_gray;
  logic [9:0] write_gray_seen;
  logic [9:0] read_count_next;

  // Write side
  for (genvar index = 0; index < 3; index++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[index]),
      .q     (read_gray_seen[index])
    );
  end

  assign read_seen[2] = read_gray_seen[2];
  assign read_seen[1] = read_gray_seen[2] ^ read_gray_seen[1];
  assign read_seen[0] = read_gray_seen[2] ^ read_gray_seen[1] ^ read_gray_seen[0];
  assign full = (write_count[2:0] - read_seen) == 3'd4;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      overrun <= 1'b0;
    end else begin
      overrun <= write && full;
      if (write && !full) begin
        write_count <= write_count + 10'd1;
        write_gray <= (write_count + 10'd1) ^ ((write_count + 10'd1) >> 1);
      end
    end
  end

  // Storage needs no reset: a slot is read only after it has been written
  always_ff @(posedge write_clk) begin
    if (write && !full) begin
      store[write_count[1:0]] <= write_data;
    end
  end

  // Read side
  for (genvar index = 0; index < 10; index++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[index]),
      .q     (write_gray_seen[index])
    );
  end

  for (genvar index = 0; index < 10; index++) begin : g_write_binary
    assign frame_count[index] = ^write_gray_seen[9:index];
  end

  assign frame_valid = frame_count != read_count;
  assign frame_data = store[read_count[1:0]];
  assign read_count_next = read_count + 10'd1;
  assign frame_number = read_count_next;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (frame_pop && frame_valid) begin
      read_count <= read_count_next;
      read_gray <= read_count_next[2:0] ^ (read_count_next[2:0] >> 1);
    end
  end

endmodule

`default_nettype wire
