module hpic_part (a, y);
  input a;
  output y;
  wire n1;
  sg13g2_inv_1 u_first (.A(a), .Y(n1));
  sg13g2_buf_4 u_second (.A(n1), .X(y));
  test_memory \u_bank0.u_mem.u_sram  ();
endmodule
