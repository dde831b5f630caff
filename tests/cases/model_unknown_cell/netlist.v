module unknown_cell (a, y);
  input a;
  output y;
  NAND9x9_ASAP7_75t_R u_gate (.A(a), .Y(y));
endmodule
