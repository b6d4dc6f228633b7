module bethel_fit_adder #(
  parameter int WIDTH = 46
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Han-Carlson carries, written out so that the mapper keeps the log depth: odd bits
  // form their prefixes Kogge-Stone style, even bits take the odd prefix below them last
  logic [WIDTH-1:0] generate_bits [LEVELS+2];
  logic [WIDTH-1:0] propagate_bits [LEVELS+2];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  always_comb begin
    generate_bits[0]    = a & b;
    propagate_bits[0]   = half_sum;
    generate_bits[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);

    // level 0 pairs each odd bit with the even bit below, levels 1 and up double the odd spans
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i % 2 == 1 && i >= (1 << l)) begin
          generate_bits[l+1][i]  = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i - (1 << l)]);
          propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i - (1 << l)];
        end else begin
          generate_bits[l+1][i]  = generate_bits[l][i];
          propagate_bits[l+1][i] = propagate_bits[l][i];
        end
      end
    end

    for (int i = 0; i < WIDTH; i++) begin
      if (i % 2 == 0 && i > 0) begin
        generate_bits[LEVELS+1][i]  = generate_bits[LEVELS][i] | (propagate_bits[LEVELS][i] & generate_bits[LEVELS][i - 1]);
        propagate_bits[LEVELS+1][i] = propagate_bits[LEVELS][i] & propagate_bits[LEVELS][i - 1];
      end else begin
        generate_bits[LEVELS+1][i]  = generate_bits[LEVELS][i];
        propagate_bits[LEVELS+1][i] = propagate_bits[LEVELS][i];
      end
    end
  end

  assign sum = half_sum ^ {generate_bits[LEVELS+1][WIDTH-2:0], carry_in};

endmodule
