`default_nettype none

// Linear interpolation of one lane's coefficient between table entries h[n]
// and h[n+1]: c = h[n] + ((h[n+1] - h[n]) * f >>> 16). The three stages are the
// difference, the Booth product rows, and one add that takes the product rows
// and h[n] * 2^16 together, so the result is exact and needs no saturation.
module coefficient_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        entry_valid,
  input  logic [23:0] entry,
  input  logic [23:0] next_entry,
  input  logic [15:0] fraction,
  output logic [23:0] coefficient
);

  logic        difference_valid;
  logic        product_valid;
  logic        sum_valid;
  logic        stage_clk;

  logic [23:0] entry_q;
  logic [23:0] next_entry_q;
  logic [24:0] difference;
  logic [23:0] base;
  logic [41:0] booth_sum;
  logic [41:0] booth_carry;
  logic [41:0] partial_sum;
  logic [41:0] partial_carry;
  logic [23:0] base_q;
  logic [41:0] total;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      difference_valid <= entry_valid;
      product_valid <= difference_valid;
      sum_valid <= product_valid;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(entry_valid | difference_valid | product_valid | sum_valid),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  // the fraction is unsigned, so it enters the signed multiplier with a zero on top
  booth_multiplier #(
    .A_WIDTH(25),
    .B_WIDTH(17)
  ) u_multiplier (
    .a(difference),
    .b({1'b0, fraction}),
    .sum(booth_sum),
    .carry(booth_carry)
  );

  assign total = partial_sum + partial_carry + {{2{base_q[23]}}, base_q, 16'd0};

  always_ff @(posedge stage_clk) begin
    entry_q <= entry;
    next_entry_q <= next_entry;
    difference <= {next_entry_q[23], next_entry_q} - {entry_q[23], entry_q};
    base <= entry_q;
    partial_sum <= booth_sum;
    partial_carry <= booth_carry;
    base_q <= base;
    coefficient <= total[39:16];
  end

endmodule

`default_nettype wire
