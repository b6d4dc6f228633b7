module square_die (
  input  ck_core,
  input  rst_n,
  input  d,
  output q
);
  wire [1:0] stage;

  // a few cells on a square die, far below the specification's fill and off its aspect
  sg13g2_dfrbpq_1 first (.CLK(ck_core), .RESET_B(rst_n), .D(d), .Q(stage[0]));
  sg13g2_dfrbpq_1 second (.CLK(ck_core), .RESET_B(rst_n), .D(stage[0]), .Q(stage[1]));
  sg13g2_buf_2 out (.A(stage[1]), .X(q));

endmodule
