module bethel_beam_round (
  input  logic               clk,
  input  logic signed [33:0] sum,
  input  logic [3:0]         shift,
  output logic signed [19:0] beam
);

  logic [33:0]        below;
  logic               guard;
  logic               sticky;
  logic signed [33:0] quotient;
  logic               round_up;
  logic               above;
  logic               below_range;
  logic [19:0]        rounded;

  // half-even rounding of sum / 2^shift
  assign below  = ~({34{1'b1}} << shift);
  assign guard  = |(sum & (below ^ (below >> 1)));
  assign sticky = |(sum & (below >> 1));

  always_ff @(posedge clk) begin
    quotient <= sum >>> shift;
    round_up <= guard & (sticky | sum[6'(shift)]);
  end

  // saturation to 20 bits, decided on the quotient so that it runs beside the increment
  assign above       = (quotient > 34'sd524287) | ((quotient == 34'sd524287) & round_up);
  assign below_range = quotient < -34'sd524288;
  assign rounded     = quotient[19:0] + 20'(round_up);

  always_comb begin
    if (above) begin
      beam = 20'sd524287;
    end else if (below_range) begin
      beam = -20'sd524288;
    end else begin
      beam = rounded;
    end
  end

endmodule
