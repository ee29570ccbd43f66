`default_nettype none

// Signed multiplier up to the carry-save stage: radix-4 Booth digits of b
// select multiples of a, and a Wallace tree reduces them to two rows whose sum
// is a * b modulo 2^(A_WIDTH + B_WIDTH). The caller registers the two rows and
// adds them in the next pipeline stage.
module booth_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24
) (
  input  logic signed [A_WIDTH-1:0]      a,
  input  logic signed [B_WIDTH-1:0]      b,
  output logic [A_WIDTH+B_WIDTH-1:0]     sum,
  output logic [A_WIDTH+B_WIDTH-1:0]     carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int PP_WIDTH = A_WIDTH + 1;

  // Each partial product is stored with its sign bit inverted, which turns
  // the sign extension into one constant for all rows.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  logic signed [2*DIGITS-1:0] b_wide;
  logic [2*DIGITS:0]          code_bits;
  logic signed [PP_WIDTH-1:0] a_wide;
  logic [DIGITS-1:0]          negative;
  logic [DIGITS:0][WIDTH-1:0] rows;

  assign b_wide = (2*DIGITS)'(b);
  assign code_bits = {b_wide, 1'b0};
  assign a_wide = PP_WIDTH'(a);

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]          code;
    logic                one;
    logic                two;
    logic [PP_WIDTH-1:0] magnitude;
    logic [PP_WIDTH-1:0] product;
    logic [WIDTH-1:0]    row;

    assign code = code_bits[2*digit +: 3];
    assign one = code[1] ^ code[0];
    assign two = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
    assign negative[digit] = code[2];
    assign magnitude = ({PP_WIDTH{one}} & a_wide) | ({PP_WIDTH{two}} & {a_wide[PP_WIDTH-2:0], 1'b0});
    assign product = magnitude ^ {PP_WIDTH{code[2]}};

    // the +1 of a negated row sits in the free low bits of the next row
    if (digit == 0) begin : g_first
      assign row = WIDTH'({~product[PP_WIDTH-1], product[PP_WIDTH-2:0]});
    end else begin : g_next
      assign row = (WIDTH'({~product[PP_WIDTH-1], product[PP_WIDTH-2:0]}) << (2 * digit))
                 | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
    assign rows[digit] = row;
  end

  // sign constant, and the +1 of the last row; A_WIDTH > 2 * DIGITS - 2 keeps them apart
  assign rows[DIGITS] = sign_constant() | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  carry_save_tree #(
    .WIDTH(WIDTH),
    .ROWS(DIGITS + 1)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule

`default_nettype wire
