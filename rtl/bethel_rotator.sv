module bethel_rotator
  import bethel_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_vectoring,
  input  logic [LANE_BITS-1:0] in_xa,
  input  logic [LANE_BITS-1:0] in_ya,
  input  logic [LANE_BITS-1:0] in_xb,
  input  logic [LANE_BITS-1:0] in_yb,
  output logic                 out_valid,
  output logic [LANE_BITS-1:0] out_xa,
  output logic [LANE_BITS-1:0] out_ya,
  output logic [LANE_BITS-1:0] out_xb,
  output logic [LANE_BITS-1:0] out_yb,
  output logic                 busy
);

  localparam int STAGES = 16;
  localparam int WIDE_BITS = LANE_BITS + 1;

  typedef logic signed [LANE_BITS-1:0] lane_t;
  typedef logic signed [WIDE_BITS-1:0] wide_t;

  // quarter-turn decision, applied behind the input register
  logic quarter_clockwise;
  logic quarter_counter;
  logic stored_clockwise;
  logic stored_counter;
  logic use_clockwise;
  logic use_counter;

  assign quarter_clockwise = in_xa[LANE_BITS-1] & ~in_ya[LANE_BITS-1];
  assign quarter_counter = in_xa[LANE_BITS-1] & in_ya[LANE_BITS-1];
  assign use_clockwise = in_vectoring ? quarter_clockwise : stored_clockwise;
  assign use_counter = in_vectoring ? quarter_counter : stored_counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_clockwise <= 1'b0;
      stored_counter <= 1'b0;
    end else if (in_valid && in_vectoring) begin
      stored_clockwise <= quarter_clockwise;
      stored_counter <= quarter_counter;
    end
  end

  // input register
  logic  stage_valid [STAGES+1];
  logic  stage_vectoring [STAGES+1];
  lane_t stage_xa [STAGES+1];
  lane_t stage_ya [STAGES+1];
  lane_t stage_xb [STAGES+1];
  lane_t stage_yb [STAGES+1];
  logic  turn_clockwise;
  logic  turn_counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_vectoring[0] <= 1'b0;
      turn_clockwise <= 1'b0;
      turn_counter <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
      stage_vectoring[0] <= in_vectoring;
      turn_clockwise <= use_clockwise;
      turn_counter <= use_counter;
    end
  end

  always_ff @(posedge clk) begin
    stage_xa[0] <= in_xa;
    stage_ya[0] <= in_ya;
    stage_xb[0] <= in_xb;
    stage_yb[0] <= in_yb;
  end

  // quarter turn, negating by inversion
  lane_t source_xa [STAGES];
  lane_t source_ya [STAGES];
  lane_t source_xb [STAGES];
  lane_t source_yb [STAGES];

  always_comb begin
    source_xa[0] = stage_xa[0];
    source_ya[0] = stage_ya[0];
    source_xb[0] = stage_xb[0];
    source_yb[0] = stage_yb[0];
    if (turn_clockwise) begin
      source_xa[0] = stage_ya[0];
      source_ya[0] = ~stage_xa[0];
      source_xb[0] = stage_yb[0];
      source_yb[0] = ~stage_xb[0];
    end else if (turn_counter) begin
      source_xa[0] = ~stage_ya[0];
      source_ya[0] = stage_xa[0];
      source_xb[0] = ~stage_yb[0];
      source_yb[0] = stage_xb[0];
    end
  end

  for (genvar i = 1; i < STAGES; i++) begin : g_source
    assign source_xa[i] = stage_xa[i];
    assign source_ya[i] = stage_ya[i];
    assign source_xb[i] = stage_xb[i];
    assign source_yb[i] = stage_yb[i];
  end

  // micro-rotations
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic  stored_direction;
    logic  clockwise;
    lane_t shift_xa;
    lane_t shift_ya;
    lane_t shift_xb;
    lane_t shift_yb;

    assign clockwise = stage_vectoring[i] ? ~source_ya[i][LANE_BITS-1] : stored_direction;
    assign shift_xa = source_xa[i] >>> i;
    assign shift_ya = source_ya[i] >>> i;
    assign shift_xb = source_xb[i] >>> i;
    assign shift_yb = source_yb[i] >>> i;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_direction <= 1'b0;
      end else if (stage_valid[i] && stage_vectoring[i]) begin
        stored_direction <= clockwise;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[i+1] <= 1'b0;
        stage_vectoring[i+1] <= 1'b0;
      end else begin
        stage_valid[i+1] <= stage_valid[i];
        stage_vectoring[i+1] <= stage_vectoring[i];
      end
    end

    always_ff @(posedge clk) begin
      stage_xa[i+1] <= clockwise ? source_xa[i] + shift_ya : source_xa[i] - shift_ya;
      stage_ya[i+1] <= clockwise ? source_ya[i] - shift_xa : source_ya[i] + shift_xa;
      stage_xb[i+1] <= clockwise ? source_xb[i] + shift_yb : source_xb[i] - shift_yb;
      stage_yb[i+1] <= clockwise ? source_yb[i] - shift_xb : source_yb[i] + shift_xb;
    end
  end

  // gain correction, first factor 1 + 2^-2 - 2^-6
  logic  gain_valid;
  wide_t gain_xa;
  wide_t gain_ya;
  wide_t gain_xb;
  wide_t gain_yb;

  function automatic wide_t gain_first(lane_t value);
    wide_t wide;
    wide = wide_t'(value);
    return wide + (wide >>> 2) - (wide >>> 6);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= stage_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    gain_xa <= gain_first(stage_xa[STAGES]);
    gain_ya <= gain_first(stage_ya[STAGES]);
    gain_xb <= gain_first(stage_xb[STAGES]);
    gain_yb <= gain_first(stage_yb[STAGES]);
  end

  // gain correction, second factor 2^-1 - 2^-7 - 2^-12 + 2^-17
  logic  scaled_valid;
  lane_t scaled_xa;
  lane_t scaled_ya;
  lane_t scaled_xb;
  lane_t scaled_yb;

  function automatic lane_t gain_second(wide_t value);
    return lane_t'((value >>> 1) - (value >>> 7) - (value >>> 12) + (value >>> 17));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= gain_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_xa <= gain_second(gain_xa);
    scaled_ya <= gain_second(gain_ya);
    scaled_xb <= gain_second(gain_xb);
    scaled_yb <= gain_second(gain_yb);
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_xa <= scaled_xa;
    out_ya <= scaled_ya;
    out_xb <= scaled_xb;
    out_yb <= scaled_yb;
  end

  // occupancy
  logic [STAGES:0] valid_bits;

  for (genvar i = 0; i <= STAGES; i++) begin : g_occupancy
    assign valid_bits[i] = stage_valid[i];
  end

  assign busy = (|valid_bits) | gain_valid | scaled_valid | out_valid;

endmodule
