// A register cleared by one reset feeding a register cleared by another
module asrc(clk, first_rst_n, second_rst_n, d, q);
  input clk;
  input first_rst_n;
  input second_rst_n;
  input d;
  output q;
  wire middle;
  sky130_fd_sc_hd__dfrtp_1 \first$_DFF_PN0_  (
    .CLK(clk),
    .D(d),
    .Q(middle),
    .RESET_B(first_rst_n)
  );
  sky130_fd_sc_hd__dfrtp_1 \second$_DFF_PN0_  (
    .CLK(clk),
    .D(middle),
    .Q(q),
    .RESET_B(second_rst_n)
  );
endmodule
