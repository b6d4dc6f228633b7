module bethel_fit_scorer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        take,
  input  logic [32:0] score,
  input  logic [6:0]  index,
  input  logic        in_table,
  input  logic        excluded,
  input  logic        current,
  output logic        found,
  output logic [6:0]  best_index,
  output logic [32:0] left,
  output logic [32:0] peak,
  output logic [32:0] right,
  output logic        neighbours,
  output logic        guard
);

  logic        usable;
  logic        better;
  logic        left_ok;
  logic        right_ok;
  logic        need_right;
  logic [32:0] previous_score;
  logic        previous_ok;

  // score > peak from the sign of peak - score
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] margin;
  /* verilator lint_on UNUSEDSIGNAL */

  bethel_fit_adder #(
    .WIDTH (34)
  ) u_margin (
    .a        ({1'b0, peak}),
    .b        (~{1'b0, score}),
    .carry_in (1'b1),
    .sum      (margin)
  );

  assign usable     = in_table && !excluded;
  assign better     = usable && (!found || margin[33] || ((score == peak) && current));
  assign neighbours = found && left_ok && right_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found       <= 1'b0;
      left_ok     <= 1'b0;
      right_ok    <= 1'b0;
      need_right  <= 1'b0;
      previous_ok <= 1'b0;
      guard       <= 1'b0;
    end else if (clear) begin
      found       <= 1'b0;
      left_ok     <= 1'b0;
      right_ok    <= 1'b0;
      need_right  <= 1'b0;
      previous_ok <= 1'b0;
      guard       <= 1'b0;
    end else if (take) begin
      previous_ok <= usable;
      if (in_table && excluded) begin
        guard <= 1'b1;
      end
      if (better) begin
        found      <= 1'b1;
        left_ok    <= previous_ok;
        right_ok   <= 1'b0;
        need_right <= 1'b1;
      end else if (need_right) begin
        right_ok   <= usable;
        need_right <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      previous_score <= score;
      if (better) begin
        best_index <= index;
        peak       <= score;
        left       <= previous_score;
      end else if (need_right) begin
        right <= score;
      end
    end
  end

endmodule
