module bethel_fit_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [34:0] norm,
  output logic [17:0] root
);

  logic        running;
  logic [1:0]  scale;
  logic [44:0] remainder;
  logic [45:0] twice_product;
  logic [45:0] square;
  logic [15:0] mantissa_root;
  logic [3:0]  bit_index;

  // mantissa in [2^14, 2^16) after an even shift of the norm
  logic [1:0]  start_scale;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] scaled_norm;
  logic signed [47:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] mantissa;

  always_comb begin
    if (norm[34:32] != 3'd0) begin
      start_scale = 2'd0;
    end else if (norm[31:30] != 2'd0) begin
      start_scale = 2'd1;
    end else begin
      start_scale = 2'd2;
    end
  end

  assign scaled_norm = 36'(norm) << (2 * start_scale);
  // saturated at 0xFFFF, since bit 34 is set only at a norm of 2^34 exactly
  assign mantissa    = scaled_norm[34] ? 16'hFFFF : scaled_norm[33:18];

  // one result bit per cycle: accept bit k while (S + 2^k)^2 M <= 2^44. T = G + H of the
  // next step is formed for both outcomes while the trial runs, so the trial is E - T alone
  logic [45:0] test;
  logic [45:0] product_step;
  logic [45:0] keep_step;
  logic [45:0] take_rows [3];
  logic [45:0] take_sum;
  logic [45:0] take_carry;
  logic [45:0] take_step;
  logic        accept;

  bethel_fit_adder #(
    .WIDTH (48)
  ) u_trial (
    .a        ({3'b0, remainder}),
    .b        (~{2'b0, test}),
    .carry_in (1'b1),
    .sum      (trial)
  );

  assign accept = !trial[47];

  // G/2 + H when the bit is taken
  bethel_fit_adder #(
    .WIDTH (46)
  ) u_product_step (
    .a        (twice_product >> 1),
    .b        (square),
    .carry_in (1'b0),
    .sum      (product_step)
  );

  // next T: G/2 + H/4, or G/2 + H + H/4 when the bit is taken
  bethel_fit_adder #(
    .WIDTH (46)
  ) u_keep_step (
    .a        (twice_product >> 1),
    .b        (square >> 2),
    .carry_in (1'b0),
    .sum      (keep_step)
  );

  assign take_rows[0] = twice_product >> 1;
  assign take_rows[1] = square;
  assign take_rows[2] = square >> 2;

  bethel_fit_csa_tree #(
    .ROWS  (3),
    .WIDTH (46)
  ) u_take_rows (
    .rows  (take_rows),
    .sum   (take_sum),
    .carry (take_carry)
  );

  bethel_fit_adder #(
    .WIDTH (46)
  ) u_take_step (
    .a        (take_sum),
    .b        (take_carry),
    .carry_in (1'b0),
    .sum      (take_step)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      bit_index <= '0;
    end else if (start) begin
      running   <= 1'b1;
      bit_index <= 4'd15;
    end else if (running) begin
      bit_index <= bit_index - 4'd1;
      if (bit_index == 4'd0) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scale         <= start_scale;
      remainder     <= 45'd1 << 44;
      twice_product <= '0;
      square        <= 46'(mantissa) << 30;
      test          <= 46'(mantissa) << 30;
      mantissa_root <= '0;
    end else if (running) begin
      if (accept) begin
        remainder                <= trial[44:0];
        twice_product            <= product_step;
        test                     <= take_step;
        mantissa_root[bit_index] <= 1'b1;
      end else begin
        twice_product <= twice_product >> 1;
        test          <= keep_step;
      end
      square <= square >> 2;
    end
  end

  // result one cycle after the last bit
  logic finishing;

  assign finishing = running && (bit_index == 4'd0);

  always_ff @(posedge clk) begin
    if (finishing) begin
      if (accept) begin
        root <= 18'({mantissa_root[15:1], 1'b1}) << scale;
      end else begin
        root <= 18'(mantissa_root) << scale;
      end
    end
  end

endmodule
