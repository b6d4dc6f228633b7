module bethel_fit
  import bethel_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       active,
  input  logic                       start,
  input  logic                       fit_start,
  input  logic [15:0]                weight0,
  input  logic [15:0]                weight1,
  input  logic [6:0]                 index0,
  input  logic [6:0]                 index1,
  input  logic                       publish_write,
  input  logic [5:0]                 publish_addr,
  input  logic [63:0]                publish_data,
  input  logic                       publish_done,
  input  logic                       table_write,
  input  logic [TABLE_ADDR_BITS-1:0] table_addr,
  input  logic [31:0]                table_data,
  output logic                       fit_done,
  output logic [ANGLE_BITS-1:0]      angle0,
  output logic [ANGLE_BITS-1:0]      angle1,
  output logic [3:0]                 flags,
  output logic                       busy
);

  // fit schedule, cycles from the cycle that sees the delayed fit_start
  localparam int PRE_LAST    = 35;
  localparam int PRE_USE     = 3;
  localparam int PRE_FREEZE  = 39;
  localparam int W_REQUEST   = 37;
  localparam int W_ISSUE     = 40;
  localparam int W_FREEZE    = 115;
  localparam int V_REQUEST   = 113;
  localparam int V_ISSUE     = 116;
  localparam int V_FREEZE    = 191;
  localparam int PASS_OPS    = 72;
  localparam int FIT_GS      = 192;
  localparam int SLOT_BEGIN  = 315;
  localparam int SLOT_LENGTH = 19;

  // seeding schedule
  localparam int SEED_CLEAR_LAST = 35;
  localparam int SEED_FREEZE     = 7;
  localparam int SEED_GS         = 8;

  // Gram-Schmidt schedule, cycles from its first issue
  localparam int GS_ROOT0     = 10;
  localparam int GS_TEST0     = 11;
  localparam int GS_U0        = 27;
  localparam int GS_A1        = 35;
  localparam int GS_A2        = 65;
  localparam int GS_A3_FIT    = 85;
  localparam int GS_A3_SEED   = 55;
  localparam int AT_D_UNIT    = 10;
  localparam int AT_ORTHO     = 11;
  localparam int AT_FREEZE    = 22;
  localparam int AT_NORM      = 22;
  localparam int AT_ROOT      = 32;
  localparam int AT_TEST      = 33;
  localparam int AT_SCALE     = 49;
  localparam int AT_END       = 59;

  // norm floors, as powers of two of the column norm
  localparam int FIT_FLOOR      = 16;
  localparam int SEED_FLOOR     = 4;
  localparam int PARALLEL_FLOOR = 8;

  // scoring slots and track ends
  localparam int LAST_SLOT    = 20;
  localparam int TRACK0_SLOT  = 11;
  localparam int TAKE_AT      = 3;
  localparam int DIVIDE_AT    = 4;
  localparam int OFFSET_AT    = 16;
  localparam int GUARD_STEPS  = 2;

  // operand and destination codes
  localparam logic [3:0] A_ZERO  = 4'd0;
  localparam logic [3:0] A_R     = 4'd1;
  localparam logic [3:0] A_XN    = 4'd2;
  localparam logic [3:0] A_U1    = 4'd3;
  localparam logic [3:0] A_TABLE = 4'd4;
  localparam logic [3:0] A_D     = 4'd5;
  localparam logic [3:0] A_ROOT  = 4'd6;
  localparam logic [3:0] A_C     = 4'd7;
  localparam logic [3:0] A_SQ    = 4'd8;

  localparam logic [2:0] B_ZERO   = 3'd0;
  localparam logic [2:0] B_U      = 3'd1;
  localparam logic [2:0] B_XN     = 3'd2;
  localparam logic [2:0] B_C16    = 3'd3;
  localparam logic [2:0] B_WEIGHT = 3'd4;

  localparam logic [1:0] PRELOAD_NONE = 2'd0;
  localparam logic [1:0] PRELOAD_XN   = 2'd1;
  localparam logic [1:0] PRELOAD_U1   = 2'd2;
  localparam logic [1:0] PRELOAD_UNIT = 2'd3;

  localparam logic [3:0] DEST_NONE  = 4'd0;
  localparam logic [3:0] DEST_X     = 4'd1;
  localparam logic [3:0] DEST_U     = 4'd2;
  localparam logic [3:0] DEST_N     = 4'd3;
  localparam logic [3:0] DEST_D     = 4'd4;
  localparam logic [3:0] DEST_C     = 4'd5;
  localparam logic [3:0] DEST_SQ0   = 4'd6;
  localparam logic [3:0] DEST_SQ1   = 4'd7;
  localparam logic [3:0] DEST_SCORE = 4'd8;

  localparam logic [1:0] COND_ALWAYS = 2'd0;
  localparam logic [1:0] COND_KEEP0  = 2'd1;
  localparam logic [1:0] COND_A2     = 2'd2;
  localparam logic [1:0] COND_A3     = 2'd3;

  function automatic logic [4:0] leading_zeros(input logic [22:0] bits);
    logic [4:0] count;
    count = 5'd23;
    for (int i = 0; i < 23; i++) begin
      if (bits[i]) begin
        count = 5'(22 - i);
      end
    end
    return count;
  endfunction

  function automatic logic [22:0] magnitude_bits(input logic [23:0] value);
    return value[23] ? ~value[22:0] : value[22:0];
  endfunction

  function automatic logic below_floor(input logic [34:0] norm,
                                       input logic signed [7:0] scale,
                                       input logic [4:0] floor);
    logic signed [9:0] limit;
    limit = 10'sd30 + 10'sd2 * (10'(scale) - $signed({5'd0, floor}));
    if (limit >= 10'sd35) begin
      return 1'b1;
    end else if (limit <= 10'sd0) begin
      return norm == '0;
    end else begin
      return (norm >> limit[5:0]) == '0;
    end
  endfunction

  function automatic logic [5:0] row_base(input logic [2:0] row);
    case (row)
      3'd0:    return 6'd0;
      3'd1:    return 6'd8;
      3'd2:    return 6'd15;
      3'd3:    return 6'd21;
      3'd4:    return 6'd26;
      3'd5:    return 6'd30;
      3'd6:    return 6'd33;
      default: return 6'd35;
    endcase
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [45:0] value);
    if (value > 46'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -46'sd8388608) begin
      return -24'sd8388608;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [45:0] value);
    if (value > 46'sd32767) begin
      return 16'sd32767;
    end else if (value < -46'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  // gate enables and delayed requests
  logic core_enable;
  logic factor_enable;
  logic seed_go;
  logic fit_go;
  logic table_go;
  logic core_busy;
  logic angle_write;

  assign angle_write = table_write && table_addr[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable   <= 1'b0;
      factor_enable <= 1'b0;
      seed_go       <= 1'b0;
      fit_go        <= 1'b0;
      table_go      <= 1'b0;
    end else begin
      core_enable   <= (active && (start || fit_start || seed_go || fit_go || core_busy)) || angle_write || table_go;
      factor_enable <= active;
      seed_go       <= active && start;
      fit_go        <= active && fit_start;
      table_go      <= angle_write;
    end
  end

  assign busy = core_busy || seed_go || fit_go;

  logic core_clk;
  logic factor_clk;

  bethel_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  bethel_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_enable),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  // sequencer state
  logic       seeding;
  logic       fitting;
  logic [9:0] step;
  logic       seed_now;
  logic       fit_now;
  logic [9:0] gs_a3;
  logic [4:0] slot;
  logic [4:0] position;
  logic       scoring;
  logic       finish_fit;
  logic       finish_seed;

  assign seed_now = seeding || (seed_go && !fitting);
  assign fit_now  = fitting || (fit_go && !seeding && !seed_go);
  assign gs_a3    = seed_now ? 10'(GS_A3_SEED) : 10'(GS_A3_FIT);

  assign finish_seed = seed_now && step == 10'(SEED_GS) + gs_a3 + 10'(AT_END);
  assign finish_fit  = scoring && (slot == 5'(LAST_SLOT)) && (position == 5'(OFFSET_AT));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      seeding   <= 1'b0;
      fitting   <= 1'b0;
      step      <= '0;
      core_busy <= 1'b0;
      scoring   <= 1'b0;
      slot      <= '0;
      position  <= '0;
    end else begin
      if (finish_seed) begin
        seeding   <= 1'b0;
        core_busy <= 1'b0;
        step      <= '0;
      end else if (finish_fit) begin
        fitting   <= 1'b0;
        core_busy <= 1'b0;
        scoring   <= 1'b0;
        step      <= '0;
      end else if (seed_now || fit_now) begin
        seeding   <= seed_now;
        fitting   <= fit_now;
        core_busy <= 1'b1;
        step      <= step + 10'd1;
      end

      if (fit_now && step == 10'(SLOT_BEGIN) - 10'd1) begin
        scoring  <= 1'b1;
        slot     <= '0;
        position <= '0;
      end else if (scoring && !finish_fit) begin
        if (position == 5'(SLOT_LENGTH - 1)) begin
          position <= '0;
          slot     <= slot + 5'd1;
        end else begin
          position <= position + 5'd1;
        end
      end
    end
  end

  // subspace, indices and working columns
  logic signed [15:0] u_re [16];
  logic signed [15:0] u_im [16];
  logic signed [23:0] x_re [16];
  logic signed [23:0] x_im [16];
  logic [6:0]         track0;
  logic [6:0]         track1;

  // exponents and floors
  logic [22:0]       factor_bits;
  logic [22:0]       column_bits [2];
  logic [4:0]        factor_shift;
  logic [4:0]        column_shift [2];
  logic signed [6:0] column_scale [2];
  logic signed [7:0] attempt_scale;
  logic signed [7:0] attempt_relative;
  logic              keep0;
  logic              held1;
  logic              held2;
  logic              keep0_next;
  logic              held1_next;
  logic              held2_next;
  logic [34:0]       norm;
  logic [17:0]       root;
  logic signed [23:0] d_re;
  logic signed [23:0] d_im;
  logic signed [23:0] c_re;
  logic signed [23:0] c_im;
  logic signed [23:0] square0;
  logic signed [23:0] square1;
  logic [32:0]        score;
  logic [2:0]         smallest;
  logic [16:0]        smallest_size;
  logic               attempt2;
  logic               attempt3;

  assign attempt2 = fitting && held1;
  assign attempt3 = fitting ? (held1 && held2) : held1;

  // published factor SRAM
  logic        factor_request;
  logic        factor_request_write;
  logic [5:0]  factor_request_addr;
  logic        factor_sram_enable;
  logic        factor_sram_write;
  logic [5:0]  factor_sram_addr;
  logic [47:0] factor_sram_wdata;
  logic [63:0] factor_sram_rdata;
  logic [15:0] factor_spare_unused;
  logic [47:0] factor_data;
  logic        published;

  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_sram_enable <= 1'b0;
      factor_sram_write  <= 1'b0;
      published          <= 1'b0;
    end else begin
      factor_sram_enable <= publish_write || factor_request;
      factor_sram_write  <= publish_write || factor_request_write;
      if (publish_done) begin
        published <= 1'b1;
      end else if (seed_go || fit_go) begin
        published <= 1'b0;
      end
    end
  end

  // qr writes win over the fit's own accesses
  always_ff @(posedge factor_clk) begin
    if (publish_write) begin
      factor_sram_addr  <= publish_addr;
      factor_sram_wdata <= publish_data[47:0];
    end else begin
      factor_sram_addr  <= factor_request_addr;
      factor_sram_wdata <= '0;
    end
    factor_data <= factor_sram_rdata[47:0];
  end

  assign factor_spare_unused = factor_sram_rdata[63:48] | publish_data[63:48];

  bethel_sram_64x64 u_factor_sram (
    .clk        (factor_clk),
    .enable     (factor_sram_enable),
    .write      (factor_sram_write),
    .address    (factor_sram_addr),
    .write_data ({16'd0, factor_sram_wdata}),
    .read_data  (factor_sram_rdata)
  );

  // angle table SRAMs
  logic        table_a_read;
  logic        table_b_read;
  logic [7:0]  table_a_request;
  logic [7:0]  table_b_request;
  logic        table_a_enable;
  logic        table_b_enable;
  logic        table_sram_write;
  logic [7:0]  table_a_addr;
  logic [7:0]  table_b_addr;
  logic [31:0] table_wdata;
  logic        table_half;
  logic [63:0] table_a_rdata;
  logic [63:0] table_b_rdata;
  logic [63:0] table_a_data;
  logic [63:0] table_b_data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_a_enable   <= 1'b0;
      table_b_enable   <= 1'b0;
      table_sram_write <= 1'b0;
    end else if (table_go) begin
      table_a_enable   <= !table_addr[9];
      table_b_enable   <= table_addr[9];
      table_sram_write <= 1'b1;
    end else begin
      table_a_enable   <= table_a_read;
      table_b_enable   <= table_b_read;
      table_sram_write <= 1'b0;
    end
  end

  // table_addr and table_data are still held in the cycle after table_write
  always_ff @(posedge core_clk) begin
    if (table_go) begin
      table_a_addr <= table_addr[8:1];
      table_b_addr <= table_addr[8:1];
      table_wdata  <= table_data;
      table_half   <= table_addr[0];
    end else begin
      table_a_addr <= table_a_request;
      table_b_addr <= table_b_request;
    end
    table_a_data <= table_a_rdata;
    table_b_data <= table_b_rdata;
  end

  bethel_sram_256x64 u_table_a (
    .clk        (core_clk),
    .enable     (table_a_enable),
    .write      (table_sram_write),
    .address    (table_a_addr),
    .write_mask ({{32{table_half}}, {32{!table_half}}}),
    .write_data ({table_wdata, table_wdata}),
    .read_data  (table_a_rdata)
  );

  bethel_sram_256x64 u_table_b (
    .clk        (core_clk),
    .enable     (table_b_enable),
    .write      (table_sram_write),
    .address    (table_b_addr),
    .write_mask ({{32{table_half}}, {32{!table_half}}}),
    .write_data ({table_wdata, table_wdata}),
    .read_data  (table_b_rdata)
  );

  // factor passes: request counters run three cycles ahead of the issue
  logic       pass_w;
  logic       pass_v;
  logic [2:0] loop_row;
  logic       loop_col;
  logic [2:0] loop_inner;
  logic [9:0] descriptor [2];
  logic [9:0] descriptor_now;
  logic [5:0] pass_addr;

  assign pass_w = fit_now && (step >= 10'(W_REQUEST)) && (step < 10'(W_REQUEST + PASS_OPS));
  assign pass_v = fit_now && (step >= 10'(V_REQUEST)) && (step < 10'(V_REQUEST + PASS_OPS));

  // W: row i, column c, k = i..7 over R(i,k); V: row j from 7 down, column c, i = 0..j over R(i,j)
  always_comb begin
    if (pass_w) begin
      pass_addr      = row_base(loop_row) + 6'(loop_inner - loop_row);
      descriptor_now = {1'b1, 1'b0, loop_inner, loop_col, loop_row, loop_inner == loop_row};
    end else begin
      pass_addr      = row_base(loop_inner) + 6'(loop_row - loop_inner);
      descriptor_now = {pass_v, 1'b1, loop_inner, loop_col, loop_row, loop_inner == 3'd0};
    end
  end

  always_ff @(posedge core_clk) begin
    if (fit_now && step == 10'(W_REQUEST) - 10'd1) begin
      loop_row   <= 3'd0;
      loop_col   <= 1'b0;
      loop_inner <= 3'd0;
    end else if (fit_now && step == 10'(V_REQUEST) - 10'd1) begin
      loop_row   <= 3'd7;
      loop_col   <= 1'b0;
      loop_inner <= 3'd0;
    end else if (pass_w) begin
      if (loop_inner != 3'd7) begin
        loop_inner <= loop_inner + 3'd1;
      end else if (!loop_col) begin
        loop_col   <= 1'b1;
        loop_inner <= loop_row;
      end else begin
        loop_col   <= 1'b0;
        loop_row   <= loop_row + 3'd1;
        loop_inner <= loop_row + 3'd1;
      end
    end else if (pass_v) begin
      if (loop_inner != loop_row) begin
        loop_inner <= loop_inner + 3'd1;
      end else if (!loop_col) begin
        loop_col   <= 1'b1;
        loop_inner <= 3'd0;
      end else begin
        loop_col   <= 1'b0;
        loop_row   <= loop_row - 3'd1;
        loop_inner <= 3'd0;
      end
    end
    descriptor[0] <= descriptor_now;
    descriptor[1] <= descriptor[0];
  end

  logic       ahead_pass_valid;
  logic       ahead_pass_is_v;
  logic [2:0] ahead_pass_read_row;
  logic       ahead_pass_col;
  logic [2:0] ahead_pass_dest_row;
  logic       ahead_pass_first;
  logic       ahead_pass_last;

  assign ahead_pass_valid    = descriptor[1][9] && fit_now;
  assign ahead_pass_is_v     = descriptor[1][8];
  assign ahead_pass_read_row = descriptor[1][7:5];
  assign ahead_pass_col      = descriptor[1][4];
  assign ahead_pass_dest_row = descriptor[1][3:1];
  assign ahead_pass_first    = descriptor[1][0];
  assign ahead_pass_last     = ahead_pass_is_v ? (ahead_pass_read_row == ahead_pass_dest_row)
                                               : (ahead_pass_read_row == 3'd7);

  // candidate of a scoring slot
  function automatic logic [7:0] candidate(input logic [4:0] number,
                                           input logic [6:0] centre0,
                                           input logic [6:0] centre1);
    logic [7:0] base;
    logic [4:0] offset;
    if (number >= 5'd9) begin
      base   = {1'b0, centre1};
      offset = number - 5'd9;
    end else begin
      base   = {1'b0, centre0};
      offset = number;
    end
    return base - 8'd4 + 8'(offset);
  endfunction

  logic [4:0] read_candidate;
  logic [4:0] next_candidate;
  logic [7:0] read_q;
  logic [7:0] next_q;
  logic       q_sign_unused;

  assign read_candidate = slot - 5'd1;
  assign next_candidate = slot;
  assign read_q         = candidate(read_candidate, track0, track1);
  assign next_q         = candidate(next_candidate, track0, track1);
  assign q_sign_unused  = read_q[7] | next_q[7];

  // issue decode
  logic        issue;
  logic [3:0]  a_select;
  logic [2:0]  b_select;
  logic        conj_a;
  logic        conj_b;
  logic        first;
  logic        last;
  logic        subtract;
  logic [1:0]  preload_select;
  logic [4:0]  shift;
  logic [3:0]  dest;
  logic [2:0]  read_row;
  logic [15:0] x_hot;
  logic [15:0] u_hot;
  logic [7:0]  u1_hot;
  logic        x_col;
  logic [2:0]  dest_row;
  logic        dest_col;
  logic [1:0]  condition;
  logic        root_start;
  logic        test0;
  logic        test_attempt;
  logic        freeze_attempt;
  logic        reset_column1;
  logic        load_unit_d;
  logic        probe;
  logic [1:0]  freeze_attempt_number;
  logic [1:0]  test_attempt_number;
  logic        next_issue;
  logic [3:0]  next_a_select;
  logic [2:0]  next_b_select;
  logic        next_conj_a;
  logic        next_conj_b;
  logic        next_first;
  logic        next_last;
  logic        next_subtract;
  logic [1:0]  next_preload_select;
  logic [4:0]  next_shift;
  logic [3:0]  next_dest;
  logic [2:0]  next_read_row;
  logic        next_x_col;
  logic        next_u_col;
  logic [2:0]  next_dest_row;
  logic        next_dest_col;
  logic [1:0]  next_condition;
  logic        next_root_start;
  logic        next_test0;
  logic        next_test_attempt;
  logic        next_freeze_attempt;
  logic        next_reset_column1;
  logic        next_load_unit_d;
  logic        next_probe;
  logic [1:0]  next_freeze_attempt_number;
  logic [1:0]  next_test_attempt_number;

  logic [9:0]  ahead_step;
  logic [9:0]  ahead_gs;
  logic        ahead_in_gs;
  logic [4:0]  ahead_slot;
  logic [4:0]  ahead_position;
  logic [9:0]  ahead_attempt_offset [4];
  logic        ahead_attempt_on [4];

  // the decode works one cycle ahead and its outputs are registered
  assign ahead_step     = step + 10'd1;
  assign ahead_gs       = ahead_step - (seed_now ? 10'(SEED_GS) : 10'(FIT_GS));
  assign ahead_in_gs    = ahead_step >= (seed_now ? 10'(SEED_GS) : 10'(FIT_GS)) && (seed_now || fit_now) &&
                          ahead_gs < gs_a3 + 10'(AT_SCALE + 8);
  assign ahead_slot     = (position == 5'(SLOT_LENGTH - 1)) ? slot + 5'd1 : slot;
  assign ahead_position = (position == 5'(SLOT_LENGTH - 1)) ? 5'd0 : position + 5'd1;

  assign ahead_attempt_offset[0] = '0;
  assign ahead_attempt_offset[1] = ahead_gs - 10'(GS_A1);
  assign ahead_attempt_offset[2] = ahead_gs - 10'(GS_A2);
  assign ahead_attempt_offset[3] = ahead_gs - gs_a3;
  assign ahead_attempt_on[0]     = 1'b0;
  assign ahead_attempt_on[1]     = ahead_gs >= 10'(GS_A1);
  assign ahead_attempt_on[2]     = fitting && ahead_gs >= 10'(GS_A2);
  assign ahead_attempt_on[3]     = ahead_gs >= gs_a3;

  always_comb begin
    next_issue                 = 1'b0;
    next_a_select              = A_ZERO;
    next_b_select              = B_ZERO;
    next_conj_a                = 1'b0;
    next_conj_b                = 1'b0;
    next_first                 = 1'b1;
    next_last                  = 1'b1;
    next_subtract              = 1'b0;
    next_preload_select        = PRELOAD_NONE;
    next_shift                 = 5'd17;
    next_dest                  = DEST_NONE;
    next_read_row              = '0;
    next_x_col                 = 1'b0;
    next_u_col                 = 1'b0;
    next_dest_row              = '0;
    next_dest_col              = 1'b0;
    next_condition             = COND_ALWAYS;
    next_root_start            = 1'b0;
    next_test0                 = 1'b0;
    next_test_attempt          = 1'b0;
    next_freeze_attempt        = 1'b0;
    next_reset_column1         = 1'b0;
    next_load_unit_d           = 1'b0;
    next_probe                 = 1'b0;
    next_freeze_attempt_number = 2'd0;
    next_test_attempt_number   = 2'd0;

    if (ahead_pass_valid) begin
      next_issue    = 1'b1;
      next_a_select = A_R;
      next_read_row = ahead_pass_read_row;
      next_x_col    = ahead_pass_col;
      next_u_col    = ahead_pass_col;
      next_dest     = DEST_X;
      next_dest_row = ahead_pass_dest_row;
      next_dest_col = ahead_pass_col;
      next_first    = ahead_pass_first;
      next_last     = ahead_pass_last;
      if (ahead_pass_is_v) begin
        next_b_select = B_XN;
        next_conj_a   = 1'b1;
        next_shift    = 5'd19;
      end else begin
        next_b_select = B_U;
        next_shift    = 5'd17;
      end
    end else if (ahead_in_gs) begin
      // column 0: norm, root, scale
      if (ahead_gs < 10'd8) begin
        next_issue    = 1'b1;
        next_a_select = A_XN;
        next_b_select = B_XN;
        next_conj_b   = 1'b1;
        next_read_row = ahead_gs[2:0];
        next_first    = ahead_gs[2:0] == 3'd0;
        next_last     = ahead_gs[2:0] == 3'd7;
        next_dest     = DEST_N;
        next_shift    = 5'd8;
      end
      if (ahead_gs == 10'(GS_ROOT0)) begin
        next_root_start = 1'b1;
      end
      if (ahead_gs == 10'(GS_TEST0)) begin
        next_test0 = 1'b1;
      end
      if (ahead_gs >= 10'(GS_U0) && ahead_gs < 10'(GS_U0 + 8)) begin
        next_issue     = 1'b1;
        next_a_select  = A_ROOT;
        next_b_select  = B_XN;
        next_read_row  = 3'(ahead_gs - 10'(GS_U0));
        next_dest      = DEST_U;
        next_dest_row  = next_read_row;
        next_shift     = 5'd16;
        next_condition = COND_KEEP0;
      end

      // column 1 attempts overlap in time, so each is decoded from its own base
      for (int a = 1; a < 4; a++) begin
        if (ahead_attempt_on[a]) begin
          if (a != 3 && ahead_attempt_offset[a] < 10'd8) begin
            next_issue    = 1'b1;
            next_a_select = (a == 1) ? A_XN : A_U1;
            next_b_select = B_U;
            next_conj_b   = 1'b1;
            next_read_row = ahead_attempt_offset[a][2:0];
            next_x_col    = 1'b1;
            next_first    = ahead_attempt_offset[a][2:0] == 3'd0;
            next_last     = ahead_attempt_offset[a][2:0] == 3'd7;
            next_dest     = DEST_D;
            next_shift    = 5'd17;
            next_probe    = a == 1;
          end
          if (a == 3 && ahead_attempt_offset[a] == 10'(AT_D_UNIT)) begin
            next_load_unit_d = 1'b1;
            next_read_row    = smallest;
          end
          if (ahead_attempt_offset[a] >= 10'(AT_ORTHO) && ahead_attempt_offset[a] < 10'(AT_ORTHO + 8)) begin
            next_issue         = 1'b1;
            next_a_select      = A_D;
            next_b_select      = B_U;
            next_subtract      = 1'b1;
            next_read_row      = 3'(ahead_attempt_offset[a] - 10'(AT_ORTHO));
            next_x_col         = 1'b1;
            next_dest          = DEST_X;
            next_dest_row      = next_read_row;
            next_dest_col      = 1'b1;
            next_shift         = 5'd15;
            next_reset_column1 = ahead_attempt_offset[a] == 10'(AT_ORTHO);
            if (a == 1) begin
              next_condition      = COND_ALWAYS;
              next_preload_select = PRELOAD_XN;
            end else if (a == 2) begin
              next_condition      = COND_A2;
              next_preload_select = PRELOAD_U1;
            end else begin
              next_condition      = COND_A3;
              next_preload_select = PRELOAD_UNIT;
            end
          end
          if (ahead_attempt_offset[a] == 10'(AT_FREEZE)) begin
            next_freeze_attempt        = 1'b1;
            next_freeze_attempt_number = 2'(a);
          end
          if (ahead_attempt_offset[a] >= 10'(AT_NORM) && ahead_attempt_offset[a] < 10'(AT_NORM + 8)) begin
            next_issue    = 1'b1;
            next_a_select = A_XN;
            next_b_select = B_XN;
            next_conj_b   = 1'b1;
            next_read_row = 3'(ahead_attempt_offset[a] - 10'(AT_NORM));
            next_x_col    = 1'b1;
            next_first    = next_read_row == 3'd0;
            next_last     = next_read_row == 3'd7;
            next_dest     = DEST_N;
            next_shift    = 5'd8;
            if (a == 1) begin
              next_condition = COND_ALWAYS;
            end else if (a == 2) begin
              next_condition = COND_A2;
            end else begin
              next_condition = COND_A3;
            end
          end
          if (a != 3 && ahead_attempt_offset[a] == 10'(AT_TEST)) begin
            next_test_attempt        = 1'b1;
            next_test_attempt_number = 2'(a);
          end
          if (a == 3 && ahead_attempt_offset[a] == 10'(AT_ROOT)) begin
            next_root_start = 1'b1;
          end
          if (a == 3 && ahead_attempt_offset[a] >= 10'(AT_SCALE) && ahead_attempt_offset[a] < 10'(AT_SCALE + 8)) begin
            next_issue    = 1'b1;
            next_a_select = A_ROOT;
            next_b_select = B_XN;
            next_read_row = 3'(ahead_attempt_offset[a] - 10'(AT_SCALE));
            next_x_col    = 1'b1;
            next_dest     = DEST_U;
            next_dest_row = next_read_row;
            next_dest_col = 1'b1;
            next_shift    = 5'd16;
          end
        end
      end
    end else if (scoring) begin
      // slot of candidate k: its products and |c0|^2, and |c1|^2 and the score of candidate k-1
      if (ahead_slot >= 5'd1 && ahead_slot <= 5'd18 && ahead_position <= 5'd7) begin
        next_issue    = 1'b1;
        next_a_select = A_TABLE;
        next_b_select = B_U;
        next_conj_b   = 1'b1;
        next_read_row = ahead_position[2:0];
        next_u_col    = 1'b0;
        next_first    = ahead_position == 5'd0;
        next_last     = ahead_position == 5'd7;
        next_dest     = DEST_C;
        next_shift    = 5'd17;
      end
      if (ahead_slot >= 5'd1 && ahead_slot <= 5'd18 && ahead_position >= 5'd9 && ahead_position <= 5'd16) begin
        next_issue    = 1'b1;
        next_a_select = A_TABLE;
        next_b_select = B_U;
        next_conj_b   = 1'b1;
        next_read_row = 3'(ahead_position - 5'd9);
        next_u_col    = 1'b1;
        next_first    = ahead_position == 5'd9;
        next_last     = ahead_position == 5'd16;
        next_dest     = DEST_C;
        next_shift    = 5'd17;
      end
      if (ahead_slot >= 5'd2 && ahead_slot <= 5'd19 && ahead_position == 5'd8) begin
        next_issue    = 1'b1;
        next_a_select = A_C;
        next_b_select = B_C16;
        next_conj_b   = 1'b1;
        next_dest     = DEST_SQ1;
        next_shift    = 5'd15;
      end
      if (ahead_slot >= 5'd1 && ahead_slot <= 5'd18 && ahead_position == 5'd17) begin
        next_issue    = 1'b1;
        next_a_select = A_C;
        next_b_select = B_C16;
        next_conj_b   = 1'b1;
        next_dest     = DEST_SQ0;
        next_shift    = 5'd15;
      end
      if (ahead_slot >= 5'd2 && ahead_slot <= 5'd19 && ahead_position == 5'd18) begin
        next_issue    = 1'b1;
        next_a_select = A_SQ;
        next_b_select = B_WEIGHT;
        next_conj_b   = 1'b1;
        next_dest     = DEST_SCORE;
        next_shift    = 5'd8;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue          <= 1'b0;
      root_start     <= 1'b0;
      test0          <= 1'b0;
      test_attempt   <= 1'b0;
      freeze_attempt <= 1'b0;
      reset_column1  <= 1'b0;
      load_unit_d    <= 1'b0;
      probe          <= 1'b0;
    end else begin
      issue          <= next_issue;
      root_start     <= next_root_start;
      test0          <= next_test0;
      test_attempt   <= next_test_attempt;
      freeze_attempt <= next_freeze_attempt;
      reset_column1  <= next_reset_column1;
      load_unit_d    <= next_load_unit_d;
      probe          <= next_probe;
    end
  end

  always_ff @(posedge core_clk) begin
    a_select              <= next_a_select;
    b_select              <= next_b_select;
    conj_a                <= next_conj_a;
    conj_b                <= next_conj_b;
    first                 <= next_first;
    last                  <= next_last;
    subtract              <= next_subtract;
    preload_select        <= next_preload_select;
    shift                 <= next_shift;
    dest                  <= next_dest;
    read_row              <= next_read_row;
    x_col                 <= next_x_col;
    for (int i = 0; i < 16; i++) begin
      x_hot[i] <= {next_read_row, next_x_col} == 4'(i);
      u_hot[i] <= {next_read_row, next_u_col} == 4'(i);
    end
    for (int m = 0; m < 8; m++) begin
      u1_hot[m] <= next_read_row == 3'(m);
    end
    dest_row              <= next_dest_row;
    dest_col              <= next_dest_col;
    condition             <= next_condition;
    freeze_attempt_number <= next_freeze_attempt_number;
    test_attempt_number   <= next_test_attempt_number;
  end

  // SRAM requests
  always_comb begin
    factor_request       = 1'b0;
    factor_request_write = 1'b0;
    factor_request_addr  = '0;
    if (seed_now && step <= 10'(SEED_CLEAR_LAST)) begin
      factor_request       = 1'b1;
      factor_request_write = 1'b1;
      factor_request_addr  = step[5:0];
    end else if (fit_now && step <= 10'(PRE_LAST)) begin
      factor_request      = 1'b1;
      factor_request_addr = step[5:0];
    end else if (pass_w || pass_v) begin
      factor_request      = 1'b1;
      factor_request_addr = pass_addr;
    end
  end

  always_comb begin
    table_a_read    = 1'b0;
    table_b_read    = 1'b0;
    table_a_request = '0;
    table_b_request = '0;
    if (seed_now && step <= 10'd3) begin
      table_a_read    = 1'b1;
      table_b_read    = 1'b1;
      table_a_request = {(step[1] ? index1 : index0), step[0]};
      table_b_request = {(step[1] ? index1 : index0), step[0]};
    end else if (scoring) begin
      if (slot >= 5'd1 && slot <= 5'd18 && (position == 5'd6 || position == 5'd8)) begin
        table_a_read    = 1'b1;
        table_a_request = {read_q[6:0], position == 5'd8};
      end
      if (slot <= 5'd17 && (position == 5'd16 || position == 5'd18)) begin
        table_a_read    = 1'b1;
        table_a_request = {next_q[6:0], position == 5'd18};
      end
      if (slot >= 5'd1 && slot <= 5'd18 &&
          (position == 5'd1 || position == 5'd3 || position == 5'd10 || position == 5'd12)) begin
        table_b_read    = 1'b1;
        table_b_request = {read_q[6:0], position == 5'd3 || position == 5'd12};
      end
    end
  end

  // operand reads
  logic signed [23:0] x_pick_re;
  logic signed [23:0] x_pick_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] x_shifted_re;
  logic signed [23:0] x_shifted_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] xn_re;
  logic signed [15:0] xn_im;
  logic signed [15:0] ub_re;
  logic signed [15:0] ub_im;
  logic signed [15:0] u1_re;
  logic signed [15:0] u1_im;
  logic [63:0]        table_word;
  logic [31:0]        table_pair;
  logic signed [15:0] element_re;
  logic signed [15:0] element_im;
  logic signed [23:0] factor_re;
  logic signed [23:0] factor_im;

  // operand reads, one-hot selects
  always_comb begin
    x_pick_re = '0;
    x_pick_im = '0;
    ub_re     = '0;
    ub_im     = '0;
    u1_re     = '0;
    u1_im     = '0;
    for (int i = 0; i < 16; i++) begin
      x_pick_re = x_pick_re | (x_hot[i] ? x_re[i] : 24'sd0);
      x_pick_im = x_pick_im | (x_hot[i] ? x_im[i] : 24'sd0);
      ub_re     = ub_re | (u_hot[i] ? u_re[i] : 16'sd0);
      ub_im     = ub_im | (u_hot[i] ? u_im[i] : 16'sd0);
    end
    for (int m = 0; m < 8; m++) begin
      u1_re = u1_re | (u1_hot[m] ? u_re[2*m+1] : 16'sd0);
      u1_im = u1_im | (u1_hot[m] ? u_im[2*m+1] : 16'sd0);
    end
  end

  // the norm pass of an attempt starts in the cycle its exponent is frozen
  logic [4:0] x_shift;

  assign x_shift      = (freeze_attempt && x_col) ? leading_zeros(column_bits[1]) : column_shift[x_col];
  assign x_shifted_re = x_pick_re <<< x_shift;
  assign x_shifted_im = x_pick_im <<< x_shift;
  assign xn_re        = x_shifted_re[23:8];
  assign xn_im        = x_shifted_im[23:8];
  assign table_word   = read_row[2] ? table_b_data : table_a_data;
  assign table_pair   = read_row[0] ? table_word[31:0] : table_word[63:32];
  assign element_re   = table_pair[31:16];
  assign element_im   = table_pair[15:0];
  assign factor_re    = factor_data[47:24] <<< factor_shift;
  assign factor_im    = factor_data[23:0] <<< factor_shift;

  logic signed [23:0] a_re;
  logic signed [23:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic signed [15:0] preload_re;
  logic signed [15:0] preload_im;
  logic [1:0]         preload_kind;

  always_comb begin
    case (a_select)
      A_R: begin
        a_re = factor_re;
        a_im = factor_im;
      end
      A_XN: begin
        a_re = {xn_re, 8'd0};
        a_im = {xn_im, 8'd0};
      end
      A_U1: begin
        a_re = {u1_re, 8'd0};
        a_im = {u1_im, 8'd0};
      end
      A_TABLE: begin
        a_re = {element_re, 8'd0};
        a_im = {element_im, 8'd0};
      end
      A_D: begin
        a_re = d_re;
        a_im = d_im;
      end
      A_ROOT: begin
        a_re = {6'd0, root};
        a_im = '0;
      end
      A_C: begin
        a_re = c_re;
        a_im = c_im;
      end
      A_SQ: begin
        a_re = square0;
        a_im = square1;
      end
      default: begin
        a_re = '0;
        a_im = '0;
      end
    endcase

    case (b_select)
      B_U: begin
        b_re = 17'(ub_re);
        b_im = 17'(ub_im);
      end
      B_XN: begin
        b_re = 17'(xn_re);
        b_im = 17'(xn_im);
      end
      B_C16: begin
        b_re = 17'($signed(c_re[23:8]));
        b_im = 17'($signed(c_im[23:8]));
      end
      B_WEIGHT: begin
        b_re = $signed({1'b0, weight0});
        b_im = $signed({1'b0, weight1});
      end
      default: begin
        b_re = '0;
        b_im = '0;
      end
    endcase

    case (preload_select)
      PRELOAD_XN: begin
        preload_kind = 2'd1;
        preload_re   = xn_re;
        preload_im   = xn_im;
      end
      PRELOAD_U1: begin
        preload_kind = 2'd1;
        preload_re   = u1_re;
        preload_im   = u1_im;
      end
      PRELOAD_UNIT: begin
        preload_kind = (read_row == smallest) ? 2'd2 : 2'd0;
        preload_re   = '0;
        preload_im   = '0;
      end
      default: begin
        preload_kind = 2'd0;
        preload_re   = '0;
        preload_im   = '0;
      end
    endcase
  end

  // complex multiply-accumulate
  logic signed [45:0] acc_re;
  logic signed [45:0] acc_im;

  bethel_fit_mac u_mac (
    .clk          (core_clk),
    .issue        (issue),
    .a_re         (a_re),
    .a_im         (a_im),
    .b_re         (b_re),
    .b_im         (b_im),
    .conj_a       (conj_a),
    .conj_b       (conj_b),
    .first        (first),
    .subtract     (subtract),
    .preload_kind (preload_kind),
    .preload_re   (preload_re),
    .preload_im   (preload_im),
    .shift        (shift),
    .acc_re       (acc_re),
    .acc_im       (acc_im)
  );

  // write-back tags, two stages behind the issue, then decoded into strobes
  logic [15:0] tag [2];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[0] <= '0;
      tag[1] <= '0;
    end else begin
      tag[0] <= {issue && last, dest, shift, dest_row, dest_col, condition};
      tag[1] <= tag[0];
    end
  end

  // write strobes and shift select, a stage early
  localparam int SHIFTS [5] = '{8, 15, 16, 17, 19};

  logic [15:0] x_write;
  logic [15:0] u_write;
  logic [1:0]  column_write;
  logic        d_write;
  logic        c_write;
  logic        square0_write;
  logic        square1_write;
  logic        norm_write;
  logic        score_write;
  logic [4:0]  shift_hot;

  // a write to a held column is dropped. The floor results can still change in the cycle
  // before the write, so the strobes are formed from their next values.
  logic allowed;

  always_comb begin
    case (tag[1][1:0])
      COND_KEEP0: allowed = !keep0_next;
      COND_A2:    allowed = fitting && held1_next;
      COND_A3:    allowed = fitting ? (held1_next && held2_next) : held1_next;
      default:    allowed = 1'b1;
    endcase
  end

  logic       wb_valid;
  logic [3:0] wb_dest;

  assign wb_valid = tag[1][15] && allowed;
  assign wb_dest  = tag[1][14:11];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_write       <= '0;
      u_write       <= '0;
      column_write  <= '0;
      d_write       <= 1'b0;
      c_write       <= 1'b0;
      square0_write <= 1'b0;
      square1_write <= 1'b0;
      norm_write    <= 1'b0;
      score_write   <= 1'b0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        x_write[i] <= wb_valid && wb_dest == DEST_X && tag[1][5:2] == 4'(i);
        u_write[i] <= wb_valid && wb_dest == DEST_U && tag[1][5:2] == 4'(i);
      end
      for (int c = 0; c < 2; c++) begin
        column_write[c] <= wb_valid && wb_dest == DEST_X && tag[1][2] == 1'(c);
      end
      d_write       <= wb_valid && wb_dest == DEST_D;
      c_write       <= wb_valid && wb_dest == DEST_C;
      square0_write <= wb_valid && wb_dest == DEST_SQ0;
      square1_write <= wb_valid && wb_dest == DEST_SQ1;
      norm_write    <= wb_valid && wb_dest == DEST_N;
      score_write   <= wb_valid && wb_dest == DEST_SCORE;
    end
  end

  // shifts other than the five listed are never issued and read as 17
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 5; k++) begin
      shift_hot[k] <= tag[1][10:6] == 5'(SHIFTS[k]) ||
                      (SHIFTS[k] == 17 && tag[1][10:6] != 5'd8 && tag[1][10:6] != 5'd15 &&
                       tag[1][10:6] != 5'd16 && tag[1][10:6] != 5'd19);
    end
  end

  logic signed [45:0] result_re;
  logic signed [45:0] result_im;
  logic [4:0]         fits24_re;
  logic [4:0]         fits24_im;
  logic [4:0]         fits16_re;
  logic [4:0]         fits16_im;
  logic signed [23:0] result24_re;
  logic signed [23:0] result24_im;
  logic signed [15:0] result16_re;
  logic signed [15:0] result16_im;

  // a result fits when every accumulator bit above its top bit equals the sign
  always_comb begin
    result_re = '0;
    result_im = '0;
    for (int k = 0; k < 5; k++) begin
      result_re = result_re | ({46{shift_hot[k]}} & (acc_re >>> SHIFTS[k]));
      result_im = result_im | ({46{shift_hot[k]}} & (acc_im >>> SHIFTS[k]));
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_fits
    assign fits24_re[k] = (&acc_re[45:23+SHIFTS[k]]) || !(|acc_re[45:23+SHIFTS[k]]);
    assign fits24_im[k] = (&acc_im[45:23+SHIFTS[k]]) || !(|acc_im[45:23+SHIFTS[k]]);
    assign fits16_re[k] = (&acc_re[45:15+SHIFTS[k]]) || !(|acc_re[45:15+SHIFTS[k]]);
    assign fits16_im[k] = (&acc_im[45:15+SHIFTS[k]]) || !(|acc_im[45:15+SHIFTS[k]]);
  end

  assign result24_re = |(fits24_re & shift_hot) ? result_re[23:0] : {acc_re[45], {23{!acc_re[45]}}};
  assign result24_im = |(fits24_im & shift_hot) ? result_im[23:0] : {acc_im[45], {23{!acc_im[45]}}};
  assign result16_re = |(fits16_re & shift_hot) ? result_re[15:0] : {acc_re[45], {15{!acc_re[45]}}};
  assign result16_im = |(fits16_im & shift_hot) ? result_im[15:0] : {acc_im[45], {15{!acc_im[45]}}};

  // seeding loads the two steering vectors straight from the table words in cycles 3 to 6
  // and sets U in cycle 1, with the wide enables registered a cycle ahead
  logic        bulk;
  logic        bulk_col;
  logic [15:0] bulk_write;
  logic        seed_begin;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bulk       <= 1'b0;
      bulk_write <= '0;
      seed_begin <= 1'b0;
    end else begin
      bulk       <= seed_now && step >= 10'd2 && step <= 10'd5;
      seed_begin <= seed_now && step == 10'd0;
      for (int m = 0; m < 8; m++) begin
        for (int c = 0; c < 2; c++) begin
          bulk_write[2*m+c] <= seed_now && step >= 10'd2 && step <= 10'd5 &&
                               m[1] == step[0] && (step >= 10'd4) == 1'(c);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    bulk_col <= step >= 10'd4;
  end

  function automatic logic signed [23:0] widen(input logic [15:0] value);
    return {{2{value[15]}}, value, 6'd0};
  endfunction

  logic [22:0] bulk_bits;
  logic [22:0] write_bits;

  logic [15:0] bulk_value [16];

  // element m of the word in hand: real and imaginary parts
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      bulk_value[2*m]   = (m >= 4) ? table_b_data[(m[0] ? 0 : 32) + 16 +: 16] : table_a_data[(m[0] ? 0 : 32) + 16 +: 16];
      bulk_value[2*m+1] = (m >= 4) ? table_b_data[(m[0] ? 0 : 32) +: 16] : table_a_data[(m[0] ? 0 : 32) +: 16];
    end
  end

  always_comb begin
    bulk_bits = '0;
    for (int i = 0; i < 16; i++) begin
      bulk_bits = bulk_bits | magnitude_bits(widen(bulk_value[i]));
    end
  end

  assign write_bits = magnitude_bits(result24_re) | magnitude_bits(result24_im);

  always_ff @(posedge core_clk) begin
    if (seed_begin) begin
      for (int i = 0; i < 16; i++) begin
        u_re[i] <= '0;
        u_im[i] <= '0;
      end
      u_re[0] <= 16'sd32767;
      u_re[3] <= 16'sd32767;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (u_write[i]) begin
          u_re[i] <= result16_re;
          u_im[i] <= result16_im;
        end
      end
    end

    // the table load and the write-back never meet
    for (int i = 0; i < 16; i++) begin
      if (bulk_write[i]) begin
        x_re[i] <= widen(bulk_value[i - i % 2]);
        x_im[i] <= widen(bulk_value[i - i % 2 + 1]);
      end else if (x_write[i]) begin
        x_re[i] <= result24_re;
        x_im[i] <= result24_im;
      end
    end

    if (d_write) begin
      d_re <= result24_re;
      d_im <= result24_im;
    end else if (load_unit_d) begin
      d_re <= {{2{ub_re[15]}}, ub_re, 6'd0};
      d_im <= -{{2{ub_im[15]}}, ub_im, 6'd0};
    end

    if (c_write) begin
      c_re <= result24_re;
      c_im <= result24_im;
    end
    if (square0_write) begin
      square0 <= result24_re;
    end
    if (square1_write) begin
      square1 <= result24_re;
    end
    if (norm_write) begin
      norm <= result_re[34:0];
    end
    if (score_write) begin
      score <= result_re[32:0];
    end
  end

  // exponent tracking
  always_ff @(posedge core_clk) begin
    if (fit_now && step == 10'd0) begin
      factor_bits <= '0;
    end else if (fit_now && step >= 10'(PRE_USE) && step <= 10'(PRE_LAST + PRE_USE)) begin
      factor_bits <= factor_bits | magnitude_bits(factor_data[47:24]) | magnitude_bits(factor_data[23:0]);
    end
    if (fit_now && step == 10'(PRE_FREEZE)) begin
      factor_shift <= leading_zeros(factor_bits);
    end

    for (int c = 0; c < 2; c++) begin
      if ((seed_now && step == 10'd0) ||
          (fit_now && (step == 10'(W_ISSUE) || step == 10'(V_ISSUE))) ||
          (c == 1 && reset_column1)) begin
        column_bits[c] <= '0;
      end else if (bulk && bulk_col == 1'(c)) begin
        column_bits[c] <= column_bits[c] | bulk_bits;
      end else if (column_write[c]) begin
        column_bits[c] <= column_bits[c] | write_bits;
      end

      if (seed_now && step == 10'(SEED_FREEZE)) begin
        column_shift[c] <= leading_zeros(column_bits[c]);
        column_scale[c] <= 7'($signed({2'b0, leading_zeros(column_bits[c])})) - 7'sd2;
      end else if (fit_now && step == 10'(W_FREEZE)) begin
        column_shift[c] <= leading_zeros(column_bits[c]);
      end else if (fit_now && step == 10'(V_FREEZE)) begin
        column_shift[c] <= leading_zeros(column_bits[c]);
        column_scale[c] <= 7'($signed({2'b0, column_shift[c]})) + 7'($signed({2'b0, leading_zeros(column_bits[c])})) - 7'sd6;
      end else if (c == 1 && freeze_attempt &&
                   (freeze_attempt_number == 2'd1 || (freeze_attempt_number == 2'd2 && attempt2) ||
                    (freeze_attempt_number == 2'd3 && attempt3))) begin
        column_shift[c] <= leading_zeros(column_bits[c]);
      end
    end

    if (freeze_attempt) begin
      attempt_scale    <= 8'(column_scale[1]) + 8'($signed({3'b0, leading_zeros(column_bits[1])})) - 8'sd2;
      attempt_relative <= 8'($signed({3'b0, leading_zeros(column_bits[1])})) - 8'sd2;
    end
  end

  // floor tests
  always_comb begin
    keep0_next = keep0;
    held1_next = held1;
    held2_next = held2;
    if (test0) begin
      keep0_next = below_floor(norm, 8'(column_scale[0]), fitting ? 5'(FIT_FLOOR) : 5'(SEED_FLOOR));
    end
    if (test_attempt && test_attempt_number == 2'd1) begin
      held1_next = below_floor(norm, attempt_scale, fitting ? 5'(FIT_FLOOR) : 5'(SEED_FLOOR)) ||
                   below_floor(norm, attempt_relative, 5'(PARALLEL_FLOOR));
    end
    if (test_attempt && test_attempt_number == 2'd2) begin
      held2_next = below_floor(norm, attempt_relative, 5'(PARALLEL_FLOOR));
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      keep0 <= 1'b0;
      held1 <= 1'b0;
      held2 <= 1'b0;
    end else begin
      keep0 <= keep0_next;
      held1 <= held1_next;
      held2 <= held2_next;
    end
  end

  // smallest |I| + |Q| of the new u0, sampled from the projection of attempt 1
  // the entry is sampled in the cycle of its read, sized in the next and compared after that
  logic               probe_valid;
  logic [2:0]         probe_row;
  logic signed [15:0] probe_re;
  logic signed [15:0] probe_im;
  logic               size_valid;
  logic [2:0]         size_row;
  logic [16:0]        size;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      size_valid  <= 1'b0;
    end else begin
      probe_valid <= probe;
      size_valid  <= probe_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (probe) begin
      probe_row <= read_row;
      probe_re  <= ub_re;
      probe_im  <= ub_im;
    end
    if (probe_valid) begin
      size_row <= probe_row;
      size     <= 17'(probe_re[15] ? -17'(probe_re) : 17'(probe_re)) + 17'(probe_im[15] ? -17'(probe_im) : 17'(probe_im));
    end
    if (size_valid && (size_row == 3'd0 || size < smallest_size)) begin
      smallest      <= size_row;
      smallest_size <= size;
    end
  end

  // the root starts in the cycle the last norm product is written
  logic [34:0] root_norm;

  assign root_norm = (norm_write) ? result_re[34:0] : norm;

  bethel_fit_rsqrt u_rsqrt (
    .clk   (core_clk),
    .rst_n (rst_n),
    .start (root_start),
    .norm  (root_norm),
    .root  (root)
  );

  // scoring
  logic [4:0] take_candidate;
  logic [7:0] take_q;
  logic       take;
  logic       take_in_table;
  logic       take_excluded;
  logic       take_current;
  logic       scorer_clear;
  logic       found;
  logic [6:0] best_index;
  logic [32:0] left_score;
  logic [32:0] peak_score;
  logic [32:0] right_score;
  logic       neighbours;
  logic       guard;

  // candidate of the take, registered a cycle early
  logic [7:0] candidate_q;
  logic       candidate_track1;
  logic [7:0] candidate_distance;

  assign take_candidate     = slot - 5'd3;
  assign candidate_q        = candidate(take_candidate, track0, track1);
  assign candidate_track1   = take_candidate >= 5'd9;
  assign candidate_distance = (candidate_q >= {1'b0, track0}) ? (candidate_q - {1'b0, track0}) :
                                                                ({1'b0, track0} - candidate_q);

  always_ff @(posedge core_clk) begin
    take_q        <= candidate_q;
    take_excluded <= candidate_track1 && (candidate_distance <= 8'(GUARD_STEPS));
    take_current  <= candidate_q[6:0] == (candidate_track1 ? track1 : track0);
  end

  assign take           = scoring && slot >= 5'd3 && position == 5'(TAKE_AT);
  assign take_in_table  = !take_q[7];
  assign scorer_clear   = scoring && ((slot == 5'd0 && position == 5'd0) ||
                                      (slot == 5'(TRACK0_SLOT) && position == 5'(DIVIDE_AT)));

  bethel_fit_scorer u_scorer (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .clear      (scorer_clear),
    .take       (take),
    .score      (score),
    .index      (take_q[6:0]),
    .in_table   (take_in_table),
    .excluded   (take_excluded),
    .current    (take_current),
    .found      (found),
    .best_index (best_index),
    .left       (left_score),
    .peak       (peak_score),
    .right      (right_score),
    .neighbours (neighbours),
    .guard      (guard)
  );

  logic              divide;
  logic signed [9:0] offset;
  logic [6:0]        new_index;

  assign divide    = scoring && (slot == 5'(TRACK0_SLOT) || slot == 5'(LAST_SLOT)) && position == 5'(DIVIDE_AT);
  assign new_index = found ? best_index : (slot == 5'(TRACK0_SLOT) ? track0 : track1);

  bethel_fit_divider u_divider (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .start  (divide),
    .usable (neighbours),
    .left   (left_score),
    .peak   (peak_score),
    .right  (right_score),
    .offset (offset)
  );

  // results
  logic [15:0] angle0_next;
  logic        guard_flag;
  logic        stale;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      track0      <= '0;
      track1      <= '0;
      angle0_next <= '0;
      guard_flag  <= 1'b0;
      stale       <= 1'b0;
      fit_done    <= 1'b0;
      angle0      <= '0;
      angle1      <= '0;
      flags       <= '0;
    end else begin
      fit_done <= finish_fit;
      if (seed_now && step == 10'd0) begin
        track0 <= index0;
        track1 <= index1;
      end
      if (fit_now && step == 10'd0) begin
        stale <= !published;
      end
      if (divide && slot == 5'(TRACK0_SLOT)) begin
        track0 <= new_index;
      end
      if (divide && slot == 5'(LAST_SLOT)) begin
        track1     <= new_index;
        guard_flag <= guard;
      end
      if (scoring && slot == 5'(TRACK0_SLOT) && position == 5'(OFFSET_AT)) begin
        angle0_next <= {track0, 9'd0} + 16'(offset);
      end
      if (finish_fit) begin
        angle0 <= angle0_next;
        angle1 <= {track1, 9'd0} + 16'(offset);
        flags  <= {stale, held1, keep0, guard_flag};
      end
    end
  end

endmodule
