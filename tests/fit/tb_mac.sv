`timescale 1ns / 1ps

// bethel_fit_mac against 64-bit products and sums, corner operands included
module tb_mac;

  logic               clk = 1'b0;
  logic               issue;
  logic               conj_a;
  logic               conj_b;
  logic               first;
  logic               subtract;
  logic signed [23:0] a_re;
  logic signed [23:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic signed [45:0] acc_re;
  logic signed [45:0] acc_im;

  always #5 clk = !clk;

  // shift 8 starts every accumulation at 128, runs of up to eight products
  bethel_fit_mac dut (
    .clk          (clk),
    .issue        (issue),
    .a_re         (a_re),
    .a_im         (a_im),
    .b_re         (b_re),
    .b_im         (b_im),
    .conj_a       (conj_a),
    .conj_b       (conj_b),
    .first        (first),
    .subtract     (subtract),
    .preload_kind (2'd0),
    .preload_re   (16'sd0),
    .preload_im   (16'sd0),
    .shift        (5'd8),
    .acc_re       (acc_re),
    .acc_im       (acc_im)
  );

  localparam int COUNT = 20000;

  longint expect_re [$];
  longint expect_im [$];
  int     errors;
  int     checks;

  function automatic longint pick_a(input int unsigned choice);
    case (choice % 6)
      0:       return -(64'sd1 <<< 23);
      1:       return (64'sd1 <<< 23) - 1;
      2:       return 0;
      3:       return -1;
      default: return longint'($signed(24'($urandom)));
    endcase
  endfunction

  function automatic longint pick_b(input int unsigned choice);
    case (choice % 7)
      0:       return -32768;
      1:       return 32767;
      2:       return 65535;
      3:       return -65535;
      4:       return 0;
      default: return longint'($signed(16'($urandom)));
    endcase
  endfunction

  initial begin
    longint ar;
    longint ai;
    longint br;
    longint bi;
    longint pr;
    longint pi;
    int     mode;
    longint sum_re;
    longint sum_im;

    issue    = 1'b0;
    conj_a   = 1'b0;
    conj_b   = 1'b0;
    first    = 1'b1;
    subtract = 1'b0;
    errors   = 0;
    checks   = 0;
    for (int n = 0; n < COUNT; n++) begin
      @(negedge clk);
      ar       = pick_a($urandom);
      ai       = pick_a($urandom);
      br       = pick_b($urandom);
      bi       = pick_b($urandom);
      mode     = int'($urandom % 3);
      a_re     = 24'(ar);
      a_im     = 24'(ai);
      b_re     = 17'(br);
      b_im     = 17'(bi);
      conj_a   = mode == 1;
      conj_b   = mode == 2;
      subtract = $urandom % 2 == 1;
      first    = (n % 8 == 0) || ($urandom % 3 == 0);
      issue    = 1'b1;
      if (mode == 1) begin
        ai = -ai;
      end
      if (mode == 2) begin
        bi = -bi;
      end
      pr = ar * br - ai * bi;
      pi = ar * bi + ai * br;
      if (subtract) begin
        pr = -pr;
        pi = -pi;
      end
      if (first) begin
        sum_re = 128;
        sum_im = 128;
      end
      sum_re = sum_re + pr;
      sum_im = sum_im + pi;
      expect_re.push_back(sum_re);
      expect_im.push_back(sum_im);
    end
    @(negedge clk);
    issue = 1'b0;
  end

  // a product issued at one edge is in the accumulator three edges later
  logic [2:0] valid = '0;

  always @(posedge clk) begin
    longint want_re;
    longint want_im;
    valid <= {valid[1:0], issue};
    if (valid[2]) begin
      want_re = expect_re.pop_front();
      want_im = expect_im.pop_front();
      checks++;
      if (longint'(acc_re) != want_re || longint'(acc_im) != want_im) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH %0d %0d, expected %0d %0d", acc_re, acc_im, want_re, want_im);
        end
      end
      if (expect_re.size() == 0) begin
        if (errors == 0 && checks == COUNT) begin
          $display("RESULT PASS mac (%0d checks)", checks);
        end else begin
          $display("RESULT FAIL mac (%0d errors, %0d checks)", errors, checks);
        end
        $finish;
      end
    end
  end

endmodule
