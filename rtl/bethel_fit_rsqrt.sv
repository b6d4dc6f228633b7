module bethel_fit_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [34:0] norm,
  output logic [17:0] root
);

  logic [4:0]  count;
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
  assign mantissa    = scaled_norm[33:18];

  // one result bit per cycle: accept bit k while (S + 2^k)^2 M <= 2^44
  // E - G - H as E + ~G + ~H + 2 through one carry-save level
  logic [47:0] trial_rows [4];
  logic [47:0] trial_sum;
  logic [47:0] trial_carry;

  assign trial_rows[0] = {3'b0, remainder};
  assign trial_rows[1] = ~{2'b0, twice_product};
  assign trial_rows[2] = ~{2'b0, square};
  assign trial_rows[3] = 48'd2;

  bethel_fit_csa_tree #(
    .ROWS  (4),
    .WIDTH (48)
  ) u_trial (
    .rows  (trial_rows),
    .sum   (trial_sum),
    .carry (trial_carry)
  );

  assign trial = $signed(trial_sum + trial_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      count     <= '0;
      bit_index <= '0;
    end else if (start) begin
      running   <= 1'b1;
      count     <= 5'd16;
      bit_index <= 4'd15;
    end else if (running) begin
      bit_index <= bit_index - 4'd1;
      count     <= count - 5'd1;
      if (count == 5'd1) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scale         <= start_scale;
      remainder     <= 45'd1 << 44;
      twice_product         <= '0;
      square        <= 46'(mantissa) << 30;
      mantissa_root <= '0;
    end else if (running) begin
      if (!trial[47]) begin
        remainder                <= trial[44:0];
        twice_product                    <= (twice_product >> 1) + square;
        mantissa_root[bit_index] <= 1'b1;
      end else begin
        twice_product <= twice_product >> 1;
      end
      square <= square >> 2;
    end
  end

  // result one cycle after the last bit
  logic finishing;

  assign finishing = running && (count == 5'd1);

  always_ff @(posedge clk) begin
    if (finishing) begin
      if (!trial[47]) begin
        root <= 18'({mantissa_root[15:1], 1'b1}) << scale;
      end else begin
        root <= 18'(mantissa_root) << scale;
      end
    end
  end

endmodule
