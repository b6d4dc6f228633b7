module bethel_fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        usable,
  input  logic [32:0] left,
  input  logic [32:0] peak,
  input  logic [32:0] right,
  output logic signed [9:0] offset
);

  // stage 0: curvature and slope magnitude, while left, peak and right are still in the scorer
  logic               setup;
  logic               setup_usable;
  logic signed [35:0] curvature;
  logic [33:0]        slope_magnitude;
  logic               slope_negative;
  logic [35:0]        curvature_rows [4];
  logic [35:0]        curvature_sum;
  logic [35:0]        curvature_carry;
  logic [43:0]        divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= 1'b0;
    end else begin
      setup <= start;
    end
  end

  // 2 peak - left - right as 2 peak + ~left + ~right + 2
  assign curvature_rows[0] = {2'b0, peak, 1'b0};
  assign curvature_rows[1] = ~{3'b0, left};
  assign curvature_rows[2] = ~{3'b0, right};
  assign curvature_rows[3] = 36'd2;

  bethel_fit_csa_tree #(
    .ROWS  (4),
    .WIDTH (36)
  ) u_curvature (
    .rows  (curvature_rows),
    .sum   (curvature_sum),
    .carry (curvature_carry)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      setup_usable    <= usable;
      curvature       <= $signed(curvature_sum + curvature_carry);
      slope_negative  <= right < left;
      slope_magnitude <= (right < left) ? 34'(left - right) : 34'(right - left);
    end
  end

  assign divisor = 44'(curvature[34:0]) << 9;

  // restoring division of 512|slope| + D by 2D, nine quotient bits, remainder shifted left
  logic [3:0]  count;
  logic        running;
  logic        finished;
  logic        valid;
  logic        negative;
  logic [44:0] remainder;
  logic [8:0]  quotient;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign difference = {1'b0, remainder} - {2'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      finished <= 1'b0;
      count    <= '0;
    end else begin
      finished <= running && (count == 4'd1);
      if (setup) begin
        running <= 1'b1;
        count   <= 4'd9;
      end else if (running) begin
        count <= count - 4'd1;
        if (count == 4'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      valid     <= setup_usable && (curvature > 0);
      negative  <= slope_negative;
      remainder <= (45'(slope_magnitude) << 9) + 45'(curvature[34:0]);
      quotient  <= '0;
    end else if (running) begin
      if (!difference[45]) begin
        remainder <= {difference[43:0], 1'b0};
      end else begin
        remainder <= {remainder[43:0], 1'b0};
      end
      quotient <= {quotient[7:0], !difference[45]};
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      if (!valid) begin
        offset <= '0;
      end else if (negative) begin
        offset <= -$signed({1'b0, quotient});
      end else begin
        offset <= $signed({1'b0, quotient});
      end
    end
  end

endmodule
