module bethel_fit_mac (
  input  logic               clk,
  input  logic               issue,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [16:0] b_re,
  input  logic signed [16:0] b_im,
  input  logic               conj_a,
  input  logic               conj_b,
  input  logic               first,
  input  logic               subtract,
  input  logic [1:0]         preload_kind,
  input  logic signed [15:0] preload_re,
  input  logic signed [15:0] preload_im,
  input  logic [4:0]         shift,
  output logic signed [45:0] acc_re,
  output logic signed [45:0] acc_im
);

  localparam logic [1:0] PRELOAD_SOURCE = 2'd1;
  localparam logic [1:0] PRELOAD_UNIT   = 2'd2;

  // operand registers
  logic [23:0]        op_a_re;
  logic [23:0]        op_a_im;
  logic [16:0]        op_b_re;
  logic [16:0]        op_b_im;
  logic               op_valid;
  logic               op_conj_a;
  logic               op_conj_b;
  logic               op_first;
  logic               op_subtract;
  logic [1:0]         op_preload_kind;
  logic signed [15:0] op_preload_re;
  logic signed [15:0] op_preload_im;
  logic [4:0]         op_shift;

  always_ff @(posedge clk) begin
    op_valid <= issue;
    if (issue) begin
      op_a_re         <= a_re;
      op_a_im         <= a_im;
      op_b_re         <= b_re;
      op_b_im         <= b_im;
      op_conj_a       <= conj_a;
      op_conj_b       <= conj_b;
      op_first        <= first;
      op_subtract     <= subtract;
      op_preload_kind <= preload_kind;
      op_preload_re   <= preload_re;
      op_preload_im   <= preload_im;
      op_shift        <= shift;
    end
  end

  // radix-4 Booth rows of +-x b: row i selects 0, x or 2x by b[2i+1:2i-1] and is inverted
  // when negative. The sign extension is folded into a constant, and the +1 of an inverted
  // row is placed in the free low bits of the next row.
  function automatic logic [2:0] booth_bits(input logic [16:0] b, input int i);
    logic [17:0] wide;
    wide = {b[16], b};
    if (i == 0) begin
      return {wide[1], wide[0], 1'b0};
    end else begin
      return {wide[2*i+1], wide[2*i], wide[2*i-1]};
    end
  endfunction

  function automatic logic booth_negative(input logic [16:0] b, input int i, input logic negative);
    logic [17:0] wide;
    wide = {b[16], b};
    return wide[2*i+1] ^ negative;
  endfunction

  function automatic logic [45:0] booth_row(input logic [23:0] x,
                                            input logic [16:0] b,
                                            input int i,
                                            input logic negative);
    logic [2:0]  bits;
    logic [24:0] magnitude;
    logic [24:0] value;
    logic [45:0] row;
    bits = booth_bits(b, i);
    if (bits[1] ^ bits[0]) begin
      magnitude = {x[23], x};
    end else if ((bits == 3'b100) || (bits == 3'b011)) begin
      magnitude = {x, 1'b0};
    end else begin
      magnitude = '0;
    end
    value = (bits[2] ^ negative) ? ~magnitude : magnitude;
    row   = 46'({~value[24], value[23:0]}) << (2 * i);
    if (i > 0) begin
      row[2*i-2] = booth_negative(b, i - 1, negative);
    end
    return row;
  endfunction

  function automatic logic [45:0] booth_constant();
    logic [45:0] total;
    total = '0;
    for (int i = 0; i < 9; i++) begin
      total = total - (46'd1 << (24 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [45:0] PRODUCT_CONSTANT = booth_constant() + booth_constant();

  // plain:  re = ar br - ai bi, im =  ar bi + ai br
  // conj B: re = ar br + ai bi, im = -ar bi + ai br
  // conj A: re = ar br + ai bi, im =  ar bi - ai br
  logic        negative_rr;
  logic        negative_ii;
  logic        negative_ri;
  logic        negative_ir;
  logic [45:0] re_rows [19];
  logic [45:0] im_rows [19];
  logic [45:0] re_sum;
  logic [45:0] re_carry;
  logic [45:0] im_sum;
  logic [45:0] im_carry;
  logic        re_last0;
  logic        re_last1;
  logic        im_last0;
  logic        im_last1;

  // a subtraction negates every Booth digit, so the accumulate stage always adds
  assign negative_rr = op_subtract;
  assign negative_ii = !(op_conj_a || op_conj_b) ^ op_subtract;
  assign negative_ri = op_conj_b ^ op_subtract;
  assign negative_ir = op_conj_a ^ op_subtract;
  assign re_last0    = booth_negative(op_b_re, 8, negative_rr);
  assign re_last1    = booth_negative(op_b_im, 8, negative_ii);
  assign im_last0    = booth_negative(op_b_im, 8, negative_ri);
  assign im_last1    = booth_negative(op_b_re, 8, negative_ir);

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      re_rows[i]     = booth_row(op_a_re, op_b_re, i, negative_rr);
      re_rows[9 + i] = booth_row(op_a_im, op_b_im, i, negative_ii);
      im_rows[i]     = booth_row(op_a_re, op_b_im, i, negative_ri);
      im_rows[9 + i] = booth_row(op_a_im, op_b_re, i, negative_ir);
    end
    re_rows[18] = (46'(re_last0 & re_last1) << 17) | (46'(re_last0 ^ re_last1) << 16);
    im_rows[18] = (46'(im_last0 & im_last1) << 17) | (46'(im_last0 ^ im_last1) << 16);
  end

  bethel_fit_csa_tree #(
    .ROWS  (19),
    .WIDTH (46)
  ) u_re_tree (
    .rows  (re_rows),
    .sum   (re_sum),
    .carry (re_carry)
  );

  bethel_fit_csa_tree #(
    .ROWS  (19),
    .WIDTH (46)
  ) u_im_tree (
    .rows  (im_rows),
    .sum   (im_sum),
    .carry (im_carry)
  );

  // start of an accumulation: preload plus half the final divisor, zero for later products
  logic signed [16:0] start_preload_re;
  logic signed [16:0] start_preload_im;
  logic [4:0]         start_round;

  always_comb begin
    case (op_preload_kind)
      PRELOAD_SOURCE: begin
        start_preload_re = 17'(op_preload_re);
        start_preload_im = 17'(op_preload_im);
      end
      PRELOAD_UNIT: begin
        start_preload_re = 17'sd32768;
        start_preload_im = '0;
      end
      default: begin
        start_preload_re = '0;
        start_preload_im = '0;
      end
    endcase
  end

  // only five shifts are used
  assign start_round = {op_shift == 5'd19, op_shift == 5'd17, op_shift == 5'd16, op_shift == 5'd15, op_shift == 5'd8};

  // products in carry-save form
  logic [45:0]        pp_re_sum;
  logic [45:0]        pp_re_carry;
  logic [45:0]        pp_im_sum;
  logic [45:0]        pp_im_carry;
  logic               pp_valid;
  logic signed [16:0] pp_preload_re;
  logic signed [16:0] pp_preload_im;
  logic [4:0]         pp_round;

  always_ff @(posedge clk) begin
    pp_valid <= op_valid;
    if (op_valid) begin
      pp_re_sum     <= re_sum;
      pp_re_carry   <= re_carry;
      pp_im_sum     <= im_sum;
      pp_im_carry   <= im_carry;
      pp_preload_re <= op_first ? start_preload_re : '0;
      pp_preload_im <= op_first ? start_preload_im : '0;
      pp_round      <= op_first ? start_round : '0;
    end
  end

  // the preload never has bits below 21, so OR is enough
  logic [45:0] round_bits;
  logic [45:0] start_re;
  logic [45:0] start_im;
  logic [45:0] loop_re;
  logic [45:0] loop_im;

  assign round_bits = (46'(pp_round[0]) << 7) | (46'(pp_round[1]) << 14) | (46'(pp_round[2]) << 15) |
                      (46'(pp_round[3]) << 16) | (46'(pp_round[4]) << 18);
  assign start_re   = loop_re | (46'(pp_preload_re) << 21) | round_bits;
  assign start_im   = loop_im | (46'(pp_preload_im) << 21) | round_bits;

  // start + S + C + K
  logic [45:0] add_re_rows [4];
  logic [45:0] add_im_rows [4];
  logic [45:0] add_re_sum;
  logic [45:0] add_re_carry;
  logic [45:0] add_im_sum;
  logic [45:0] add_im_carry;

  assign add_re_rows[0] = start_re;
  assign add_re_rows[1] = pp_re_sum;
  assign add_re_rows[2] = pp_re_carry;
  assign add_re_rows[3] = PRODUCT_CONSTANT;
  assign add_im_rows[0] = start_im;
  assign add_im_rows[1] = pp_im_sum;
  assign add_im_rows[2] = pp_im_carry;
  assign add_im_rows[3] = PRODUCT_CONSTANT;

  bethel_fit_csa_tree #(
    .ROWS  (4),
    .WIDTH (46)
  ) u_re_add (
    .rows  (add_re_rows),
    .sum   (add_re_sum),
    .carry (add_re_carry)
  );

  bethel_fit_csa_tree #(
    .ROWS  (4),
    .WIDTH (46)
  ) u_im_add (
    .rows  (add_im_rows),
    .sum   (add_im_sum),
    .carry (add_im_carry)
  );

  logic [45:0] total_re;
  logic [45:0] total_im;

  bethel_fit_adder #(
    .WIDTH (46)
  ) u_re_total (
    .a        (add_re_sum),
    .b        (add_re_carry),
    .carry_in (1'b0),
    .sum      (total_re)
  );

  bethel_fit_adder #(
    .WIDTH (46)
  ) u_im_total (
    .a        (add_im_sum),
    .b        (add_im_carry),
    .carry_in (1'b0),
    .sum      (total_im)
  );

  // the loop copy is cleared when the next product starts an accumulation, so the
  // high-fanout first flag sits behind the adder and not in front of it
  always_ff @(posedge clk) begin
    if (op_valid && op_first) begin
      loop_re <= '0;
      loop_im <= '0;
    end else if (pp_valid) begin
      loop_re <= total_re;
      loop_im <= total_im;
    end
    if (pp_valid) begin
      acc_re <= total_re;
      acc_im <= total_im;
    end
  end

endmodule
