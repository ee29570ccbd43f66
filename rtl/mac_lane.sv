`default_nettype none

// One multiply-accumulate lane of the polyphase filter. The sample register
// takes the history word, the Booth stage reduces coefficient * sample to two
// rows, the next stage adds them, and the accumulator adds one product a cycle.
// The accumulator is split at bit 28 with the carry between the halves held in
// a flop, so each half is a 28-bit add; the last carry is left for the lane sum.
module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] sample,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [23:0] coefficient,
  output logic [55:0] accumulator,
  output logic        accumulator_carry
);

  logic        product_valid;
  logic        product_first;
  logic        sum_valid;
  logic        sum_first;
  logic        accumulate_valid;
  logic        accumulate_first;

  logic        product_clk;
  logic        accumulate_clk;

  logic [23:0] sample_q;
  logic [47:0] booth_sum;
  logic [47:0] booth_carry;
  logic [47:0] partial_sum;
  logic [47:0] partial_carry;
  logic [47:0] product;

  logic [27:0] low;
  logic [27:0] high;
  logic        low_carry;
  logic [28:0] low_next;
  logic [27:0] high_next;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_first <= sample_first;
      sum_valid <= product_valid;
      sum_first <= product_first;
      accumulate_valid <= sum_valid;
      accumulate_first <= sum_first;
    end
  end

  // The lane idles 38 of every 54 cycles, so its registers run on gated clocks.
  clock_gate u_product_gate (
    .clk(clk),
    .enable(sample_valid | product_valid | sum_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(accumulate_valid),
    .scan_en(scan_en),
    .gated_clk(accumulate_clk)
  );

  // product, two stages
  booth_multiplier #(
    .A_WIDTH(24),
    .B_WIDTH(24)
  ) u_multiplier (
    .a(sample_q),
    .b(coefficient),
    .sum(booth_sum),
    .carry(booth_carry)
  );

  always_ff @(posedge product_clk) begin
    sample_q <= sample;
    partial_sum <= booth_sum;
    partial_carry <= booth_carry;
    product <= partial_sum + partial_carry;
  end

  // split accumulate; the first-product select follows the adders, so its
  // fan-out to 57 bits runs beside the carry chain instead of ahead of it
  logic [28:0] low_sum;
  logic [27:0] high_sum;
  logic [27:0] high_product;

  assign high_product = {{8{product[47]}}, product[47:28]};
  assign low_sum = {1'b0, low} + {1'b0, product[27:0]};
  assign high_sum = high + high_product + {27'd0, low_carry};
  assign low_next = accumulate_first ? {1'b0, product[27:0]} : low_sum;
  assign high_next = accumulate_first ? high_product : high_sum;

  always_ff @(posedge accumulate_clk) begin
    low <= low_next[27:0];
    low_carry <= low_next[28];
    high <= high_next;
  end

  assign accumulator = {high, low};
  assign accumulator_carry = low_carry;

endmodule

`default_nettype wire
