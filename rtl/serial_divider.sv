`default_nettype none

// Restoring division, one quotient bit a cycle, most significant first. A
// quotient wider than QUOTIENT_WIDTH bits, or a zero divisor, gives all ones.
module serial_divider #(
  parameter int DIVIDEND_WIDTH = 39,
  parameter int DIVISOR_WIDTH = 16,
  parameter int QUOTIENT_WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);
  localparam int INDEX_RANGE = 2 ** COUNT_WIDTH;

  logic                     busy;
  logic [COUNT_WIDTH-1:0]   bit_index;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH:0]   shifted;
  logic [QUOTIENT_WIDTH-1:0] bits;
  logic [DIVISOR_WIDTH+1:0] difference;
  logic                     quotient_bit;
  logic                     overflow;
  logic [INDEX_RANGE-1:0]   dividend_wide;

  assign dividend_wide = INDEX_RANGE'(dividend);
  assign shifted = {remainder, dividend_wide[bit_index]};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign quotient_bit = ~difference[DIVISOR_WIDTH+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      bit_index <= '0;
      remainder <= '0;
      bits <= '0;
      overflow <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        bit_index <= COUNT_WIDTH'(DIVIDEND_WIDTH - 1);
        remainder <= '0;
        bits <= '0;
        overflow <= divisor == '0;
      end else if (busy) begin
        remainder <= quotient_bit ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
        bits <= {bits[QUOTIENT_WIDTH-2:0], quotient_bit};
        overflow <= overflow | (quotient_bit & (int'(bit_index) >= QUOTIENT_WIDTH));
        bit_index <= bit_index - 1'b1;
        if (bit_index == '0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign quotient = overflow ? '1 : bits;

endmodule

`default_nettype wire
