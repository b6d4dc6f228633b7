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

  assign negative_ii = !(op_conj_a || op_conj_b);
  assign negative_ri = op_conj_b;
  assign negative_ir = op_conj_a;
  assign re_last0    = booth_negative(op_b_re, 8, 1'b0);
  assign re_last1    = booth_negative(op_b_im, 8, negative_ii);
  assign im_last0    = booth_negative(op_b_im, 8, negative_ri);
  assign im_last1    = booth_negative(op_b_re, 8, negative_ir);

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      re_rows[i]     = booth_row(op_a_re, op_b_re, i, 1'b0);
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

  // products in carry-save form
  logic [45:0]        pp_re_sum;
  logic [45:0]        pp_re_carry;
  logic [45:0]        pp_im_sum;
  logic [45:0]        pp_im_carry;
  logic               pp_valid;
  logic               pp_first;
  logic               pp_subtract;
  logic [1:0]         pp_preload_kind;
  logic signed [15:0] pp_preload_re;
  logic signed [15:0] pp_preload_im;
  logic [4:0]         pp_shift;

  always_ff @(posedge clk) begin
    pp_valid <= op_valid;
    if (op_valid) begin
      pp_re_sum       <= re_sum;
      pp_re_carry     <= re_carry;
      pp_im_sum       <= im_sum;
      pp_im_carry     <= im_carry;
      pp_first        <= op_first;
      pp_subtract     <= op_subtract;
      pp_preload_kind <= op_preload_kind;
      pp_preload_re   <= op_preload_re;
      pp_preload_im   <= op_preload_im;
      pp_shift        <= op_shift;
    end
  end

  // the start of an accumulation: preload plus half the final divisor
  logic [45:0] round_bit;
  logic [45:0] base_re;
  logic [45:0] base_im;
  logic [45:0] start_re;
  logic [45:0] start_im;

  // only five shifts are used, and the preload never has bits below 21, so OR is enough
  assign round_bit = (46'(pp_shift == 5'd8) << 7) | (46'(pp_shift == 5'd15) << 14) |
                     (46'(pp_shift == 5'd16) << 15) | (46'(pp_shift == 5'd17) << 16) |
                     (46'(pp_shift == 5'd19) << 18);

  always_comb begin
    case (pp_preload_kind)
      PRELOAD_SOURCE: begin
        base_re = 46'(pp_preload_re) << 21;
        base_im = 46'(pp_preload_im) << 21;
      end
      PRELOAD_UNIT: begin
        base_re = 46'd1 << 36;
        base_im = '0;
      end
      default: begin
        base_re = '0;
        base_im = '0;
      end
    endcase
  end

  assign start_re = pp_first ? (base_re | round_bit) : acc_re;
  assign start_im = pp_first ? (base_im | round_bit) : acc_im;

  // start + (S + C + K), or start - (S + C + K) = start + ~S + ~C + (2 - K)
  logic [45:0] add_re_rows [4];
  logic [45:0] add_im_rows [4];
  logic [45:0] add_re_sum;
  logic [45:0] add_re_carry;
  logic [45:0] add_im_sum;
  logic [45:0] add_im_carry;

  always_comb begin
    add_re_rows[0] = start_re;
    add_im_rows[0] = start_im;
    if (pp_subtract) begin
      add_re_rows[1] = ~pp_re_sum;
      add_re_rows[2] = ~pp_re_carry;
      add_re_rows[3] = 46'd2 - PRODUCT_CONSTANT;
      add_im_rows[1] = ~pp_im_sum;
      add_im_rows[2] = ~pp_im_carry;
      add_im_rows[3] = 46'd2 - PRODUCT_CONSTANT;
    end else begin
      add_re_rows[1] = pp_re_sum;
      add_re_rows[2] = pp_re_carry;
      add_re_rows[3] = PRODUCT_CONSTANT;
      add_im_rows[1] = pp_im_sum;
      add_im_rows[2] = pp_im_carry;
      add_im_rows[3] = PRODUCT_CONSTANT;
    end
  end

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

  always_ff @(posedge clk) begin
    if (pp_valid) begin
      acc_re <= add_re_sum + add_re_carry;
      acc_im <= add_im_sum + add_im_carry;
    end
  end

endmodule
