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

  logic [35:0] curvature_total;
  logic [33:0] rise;
  logic [33:0] fall;

  bethel_fit_adder #(
    .WIDTH (36)
  ) u_curvature_total (
    .a        (curvature_sum),
    .b        (curvature_carry),
    .carry_in (1'b0),
    .sum      (curvature_total)
  );

  bethel_fit_adder #(
    .WIDTH (34)
  ) u_rise (
    .a        ({1'b0, right}),
    .b        (~{1'b0, left}),
    .carry_in (1'b1),
    .sum      (rise)
  );

  bethel_fit_adder #(
    .WIDTH (34)
  ) u_fall (
    .a        ({1'b0, left}),
    .b        (~{1'b0, right}),
    .carry_in (1'b1),
    .sum      (fall)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      setup_usable    <= usable;
      curvature       <= $signed(curvature_total);
      slope_negative  <= rise[33];
      slope_magnitude <= rise[33] ? fall : rise;
    end
  end

  assign divisor = 44'(curvature[34:0]) << 9;

  // restoring division of 512|slope| + D by 2D, nine quotient bits, remainder shifted left
  logic [3:0]  count;
  logic        running;
  logic        finished;
  logic        valid;
  logic        negative;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [44:0] remainder;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  quotient;
  // the trial R - D of the next step is formed for both outcomes while the current
  // bit is decided, so a step is one registered sign and a select
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [44:0] dividend;
  logic [45:0] first_trial;
  logic [44:0] taken;
  logic [44:0] kept;
  logic [45:0] taken_trial;
  logic [45:0] kept_trial;

  bethel_fit_adder #(
    .WIDTH (45)
  ) u_dividend (
    .a        (45'(slope_magnitude) << 9),
    .b        (45'(curvature[34:0])),
    .carry_in (1'b0),
    .sum      (dividend)
  );

  // 512 |slope| + D - 2^9 D
  logic [45:0] first_rows [3];
  logic [45:0] first_sum;
  logic [45:0] first_carry;

  assign first_rows[0] = 46'(slope_magnitude) << 9;
  assign first_rows[1] = 46'(curvature[34:0]);
  assign first_rows[2] = ~{2'b0, divisor};

  bethel_fit_csa_tree #(
    .ROWS  (3),
    .WIDTH (46)
  ) u_first_rows (
    .rows  (first_rows),
    .sum   (first_sum),
    .carry (first_carry)
  );

  bethel_fit_adder #(
    .WIDTH (46)
  ) u_first_trial (
    .a        (first_sum),
    .b        (first_carry),
    .carry_in (1'b1),
    .sum      (first_trial)
  );

  assign taken = {trial[43:0], 1'b0};
  assign kept  = {remainder[43:0], 1'b0};

  bethel_fit_adder #(
    .WIDTH (46)
  ) u_taken_trial (
    .a        ({1'b0, taken}),
    .b        (~{2'b0, divisor}),
    .carry_in (1'b1),
    .sum      (taken_trial)
  );

  bethel_fit_adder #(
    .WIDTH (46)
  ) u_kept_trial (
    .a        ({1'b0, kept}),
    .b        (~{2'b0, divisor}),
    .carry_in (1'b1),
    .sum      (kept_trial)
  );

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
      remainder <= dividend;
      trial     <= first_trial;
      quotient  <= '0;
    end else if (running) begin
      if (!trial[45]) begin
        remainder <= taken;
        trial     <= taken_trial;
      end else begin
        remainder <= kept;
        trial     <= kept_trial;
      end
      quotient <= {quotient[7:0], !trial[45]};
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
