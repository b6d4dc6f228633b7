module bethel_beam_multiplier (
  input  logic               clk,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic signed [15:0] c_i,
  input  logic signed [15:0] c_q,
  output logic signed [28:0] product_i,
  output logic signed [28:0] product_q
);

  // real products in the order ii, qq, iq, qi
  logic signed [11:0] x [4];
  logic signed [15:0] c [4];
  logic signed [16:0] nibble [4][4];
  logic signed [20:0] low [4];
  logic signed [19:0] high [4];
  logic signed [27:0] full [4];

  // operands
  always_ff @(posedge clk) begin
    x[0] <= x_i;
    x[1] <= x_q;
    x[2] <= x_i;
    x[3] <= x_q;
    c[0] <= c_i;
    c[1] <= c_q;
    c[2] <= c_q;
    c[3] <= c_i;
  end

  // partial products on coefficient nibbles, the top one signed
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      nibble[p][0] <= x[p] * $signed({1'b0, c[p][3:0]});
      nibble[p][1] <= x[p] * $signed({1'b0, c[p][7:4]});
      nibble[p][2] <= x[p] * $signed({1'b0, c[p][11:8]});
      nibble[p][3] <= 17'(x[p] * $signed(c[p][15:12]));
    end
  end

  // byte sums
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      low[p]  <= 21'(nibble[p][0]) + (21'(nibble[p][1]) <<< 4);
      high[p] <= 20'(nibble[p][2]) + (20'(nibble[p][3]) <<< 4);
    end
  end

  // products
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      full[p] <= (28'(high[p]) <<< 8) + 28'(low[p]);
    end
  end

  // complex sum
  always_ff @(posedge clk) begin
    product_i <= 29'(full[0]) - 29'(full[1]);
    product_q <= 29'(full[2]) + 29'(full[3]);
  end

endmodule
