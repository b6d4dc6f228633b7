module bethel_qr_band
  import bethel_pkg::*;
#(
  parameter int FIRST_ROW = 0,
  parameter int LAST_ROW  = 7,
  parameter bit HAS_NEXT  = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_on,

  // fold hand-in
  input  logic                     receive,
  input  logic                     receive_publish,
  input  logic [7:0]               load_write,
  input  logic [8*2*LANE_BITS-1:0] load_data,

  // hand-over to the next band
  input  logic                     next_idle,
  output logic                     handover,
  output logic                     handover_publish,
  output logic [7:0]               handover_write,
  output logic [2*LANE_BITS-1:0]   handover_data,

  // rotator
  output logic                     rotate_valid,
  output logic                     rotate_vectoring,
  output logic [LANE_BITS-1:0]     rotate_xa,
  output logic [LANE_BITS-1:0]     rotate_ya,
  output logic [LANE_BITS-1:0]     rotate_xb,
  output logic [LANE_BITS-1:0]     rotate_yb,
  input  logic                     result_valid,
  input  logic [LANE_BITS-1:0]     result_xa,
  input  logic [LANE_BITS-1:0]     result_ya,
  input  logic [LANE_BITS-1:0]     result_xb,
  input  logic [LANE_BITS-1:0]     result_yb,

  // working factor access
  output logic                     request_valid,
  output logic                     request_write,
  output logic [5:0]               request_address,
  output logic [2*FACTOR_BITS-1:0] request_data,
  output logic [2:0]               request_entry,
  output logic                     request_publish,
  input  logic                     grant,
  input  logic                     read_valid,
  input  logic [2:0]               read_entry,
  input  logic [2*FACTOR_BITS-1:0] read_data,

  output logic                     holding,
  output logic                     busy
);

  localparam int SAMPLE_BITS = 2 * LANE_BITS;
  localparam int ENTRY_BITS = 2 * FACTOR_BITS;
  localparam logic [LANE_BITS-1:0] LANE_MAX = LANE_BITS'((1 << (FACTOR_BITS - 1)) - 1);
  localparam logic [LANE_BITS-1:0] LANE_MIN = ~LANE_MAX;

  typedef enum logic [2:0] {
    EMPTY,
    READING,
    FULL,
    ROTATING,
    WRITING
  } entry_state_t;

  function automatic logic [5:0] row_base(logic [2:0] row);
    case (row)
      3'd0: return 6'd0;
      3'd1: return 6'd8;
      3'd2: return 6'd15;
      3'd3: return 6'd21;
      3'd4: return 6'd26;
      3'd5: return 6'd30;
      3'd6: return 6'd33;
      default: return 6'd35;
    endcase
  endfunction

  function automatic logic [5:0] entry_address(logic [2:0] row, logic [2:0] column);
    return row_base(row) + 6'(column) - 6'(row);
  endfunction

  function automatic logic [FACTOR_BITS-1:0] saturate(logic [LANE_BITS-1:0] value);
    if (!value[LANE_BITS-1] && (value > LANE_MAX)) begin
      return LANE_MAX[FACTOR_BITS-1:0];
    end
    if (value[LANE_BITS-1] && (value < LANE_MIN)) begin
      return LANE_MIN[FACTOR_BITS-1:0];
    end
    return value[FACTOR_BITS-1:0];
  endfunction

  // issue position
  logic       issue_givens;
  logic [2:0] issue_row;
  logic [2:0] issue_slot;
  logic       issue_publish;
  logic [3:0] issue_a;
  logic [3:0] issue_b;
  logic       issue_b_present;
  logic       issue_pass_end;
  logic       issue;

  assign issue_b_present = !issue_givens && (issue_b <= 4'd7);
  assign issue_pass_end = issue_givens ? (issue_a == 4'd7) : (issue_a >= 4'd6);

  // operand files
  logic [SAMPLE_BITS-1:0] x_value [8];
  logic [7:0]             x_valid;
  logic [ENTRY_BITS-1:0]  r_value [8];
  entry_state_t           r_state [8];
  logic [2:0]             r_row [8];
  logic [7:0]             r_publish;
  logic [7:0]             r_need;

  logic [SAMPLE_BITS-1:0] operand_a;
  logic [SAMPLE_BITS-1:0] operand_b;
  logic [ENTRY_BITS-1:0]  operand_r;

  assign operand_a = x_value[issue_a[2:0]];
  assign operand_b = x_value[issue_b[2:0]];
  assign operand_r = r_value[issue_a[2:0]];

  // readiness
  logic handover_gate;
  logic a_ready;
  logic b_ready;
  logic r_ready;

  assign handover_gate = HAS_NEXT && issue_givens && (issue_slot == 3'd0) && (issue_row == 3'(LAST_ROW));
  assign a_ready = x_valid[issue_a[2:0]];
  assign b_ready = !issue_b_present || x_valid[issue_b[2:0]];
  assign r_ready = (r_state[issue_a[2:0]] == FULL) && (!handover_gate || next_idle);
  assign issue = gate_on && holding && a_ready && (issue_givens ? r_ready : b_ready);

  // rotator inputs
  logic [LANE_BITS-1:0] entry_real;
  logic [LANE_BITS-1:0] entry_imag;
  logic [LANE_BITS-1:0] sample_a_real;
  logic [LANE_BITS-1:0] sample_a_imag;
  logic [LANE_BITS-1:0] sample_b_real;
  logic [LANE_BITS-1:0] sample_b_imag;

  assign entry_real = LANE_BITS'($signed(operand_r[ENTRY_BITS-1:FACTOR_BITS]));
  assign entry_imag = LANE_BITS'($signed(operand_r[FACTOR_BITS-1:0]));
  assign sample_a_real = operand_a[SAMPLE_BITS-1:LANE_BITS];
  assign sample_a_imag = operand_a[LANE_BITS-1:0];
  assign sample_b_real = operand_b[SAMPLE_BITS-1:LANE_BITS];
  assign sample_b_imag = operand_b[LANE_BITS-1:0];

  assign rotate_valid = issue;
  assign rotate_vectoring = (issue_slot == 3'd0);

  always_comb begin
    if (issue_givens) begin
      rotate_xa = entry_real;
      rotate_ya = sample_a_real;
      rotate_xb = '0;
      rotate_yb = '0;
      if (issue_slot != 3'd0) begin
        rotate_xb = entry_imag;
        rotate_yb = sample_a_imag;
      end
    end else begin
      rotate_xa = sample_a_real;
      rotate_ya = sample_a_imag;
      rotate_xb = '0;
      rotate_yb = '0;
      if (issue_b_present) begin
        rotate_xb = sample_b_real;
        rotate_yb = sample_b_imag;
      end
    end
  end

  // issue sequence
  logic row_advance;
  logic fold_end;

  assign row_advance = issue && issue_givens && issue_pass_end;
  assign fold_end = row_advance && (issue_row == 3'(LAST_ROW));
  assign handover = issue && handover_gate;
  assign handover_publish = issue_publish;

  // operand columns are kept in registers to keep adders off the select lines
  logic [2:0] issue_next_row;

  assign issue_next_row = fold_end ? 3'(FIRST_ROW) : issue_row + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      issue_givens <= 1'b0;
      issue_row <= 3'(FIRST_ROW);
      issue_slot <= 3'd0;
      issue_a <= 4'(FIRST_ROW);
      issue_b <= 4'(FIRST_ROW + 1);
      issue_publish <= 1'b0;
    end else begin
      if (receive) begin
        holding <= 1'b1;
        issue_publish <= receive_publish;
      end else if (fold_end) begin
        holding <= 1'b0;
      end
      if (issue) begin
        if (!issue_pass_end) begin
          issue_slot <= issue_slot + 3'd1;
          issue_a <= issue_givens ? issue_a + 4'd1 : issue_a + 4'd2;
          issue_b <= issue_givens ? issue_b + 4'd1 : issue_b + 4'd2;
        end else if (!issue_givens) begin
          issue_givens <= 1'b1;
          issue_slot <= 3'd0;
          issue_a <= 4'(issue_row);
          issue_b <= 4'(issue_row) + 4'd1;
        end else begin
          issue_givens <= 1'b0;
          issue_slot <= 3'd0;
          issue_row <= issue_next_row;
          issue_a <= 4'(issue_next_row);
          issue_b <= 4'(issue_next_row) + 4'd1;
        end
      end
    end
  end

  // result position, following the issue order
  logic       result_givens;
  logic [2:0] result_row;
  logic [2:0] result_slot;
  logic       result_publish;
  logic [3:0] result_a;
  logic [3:0] result_b;
  logic       result_b_present;
  logic       result_pass_end;
  logic       result_first;
  logic       result_row_out;

  assign result_b_present = !result_givens && (result_b <= 4'd7);
  assign result_pass_end = result_givens ? (result_a == 4'd7) : (result_a >= 4'd6);
  assign result_first = !result_givens && (result_slot == 3'd0) && (result_row == 3'(FIRST_ROW));
  assign result_row_out = (result_row == 3'(LAST_ROW));

  logic [2:0] result_next_row;

  assign result_next_row = result_row_out ? 3'(FIRST_ROW) : result_row + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_givens <= 1'b0;
      result_row <= 3'(FIRST_ROW);
      result_slot <= 3'd0;
      result_a <= 4'(FIRST_ROW);
      result_b <= 4'(FIRST_ROW + 1);
      result_publish <= 1'b0;
    end else if (result_valid) begin
      if (result_first) begin
        result_publish <= issue_publish;
      end
      if (!result_pass_end) begin
        result_slot <= result_slot + 3'd1;
        result_a <= result_givens ? result_a + 4'd1 : result_a + 4'd2;
        result_b <= result_givens ? result_b + 4'd1 : result_b + 4'd2;
      end else if (!result_givens) begin
        result_givens <= 1'b1;
        result_slot <= 3'd0;
        result_a <= 4'(result_row);
        result_b <= 4'(result_row) + 4'd1;
      end else begin
        result_givens <= 1'b0;
        result_slot <= 3'd0;
        result_row <= result_next_row;
        result_a <= 4'(result_next_row);
        result_b <= 4'(result_next_row) + 4'd1;
      end
    end
  end

  // results of the Givens pass
  logic [SAMPLE_BITS-1:0] result_x;
  logic [ENTRY_BITS-1:0]  result_r;
  logic                   result_x_own;
  logic                   result_x_next;

  assign result_x = {result_ya, result_yb};
  assign result_r = {saturate(result_xa), (result_slot == 3'd0) ? FACTOR_BITS'(0) : saturate(result_xb)};
  assign result_x_own = result_valid && result_givens && (result_slot != 3'd0) && !result_row_out;
  assign result_x_next = HAS_NEXT && result_valid && result_givens && (result_slot != 3'd0) && result_row_out;
  assign handover_data = result_x;

  // factor request choice, writes first
  logic [7:0] want_write;
  logic [7:0] want_read;
  logic       choice_valid;
  logic       choice_write;
  logic [2:0] choice_entry;

  always_comb begin
    choice_valid = 1'b0;
    choice_write = 1'b0;
    choice_entry = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (want_read[j]) begin
        choice_valid = 1'b1;
        choice_entry = 3'(j);
      end
    end
    for (int j = 7; j >= 0; j--) begin
      if (want_write[j]) begin
        choice_valid = 1'b1;
        choice_write = 1'b1;
        choice_entry = 3'(j);
      end
    end
  end

  logic request_load;

  assign request_load = !request_valid || grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_entry <= 3'd0;
      request_address <= 6'd0;
      request_publish <= 1'b0;
    end else if (request_load) begin
      request_valid <= choice_valid;
      request_write <= choice_write;
      request_entry <= choice_entry;
      request_address <= choice_write ? entry_address(r_row[choice_entry], choice_entry) : entry_address(issue_row, choice_entry);
      request_publish <= choice_write && r_publish[choice_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_data <= r_value[choice_entry];
    end
  end

  // entries
  for (genvar j = 0; j < 8; j++) begin : g_entry
    if (j >= FIRST_ROW) begin : g_used
      logic phase_a;
      logic phase_b;
      logic own_x;
      logic issue_here;
      logic result_here;
      logic granted;
      logic pending;

      assign phase_a = result_valid && !result_givens && (result_a == 4'(j));
      assign phase_b = result_valid && result_b_present && (result_b == 4'(j));
      assign own_x = result_x_own && (result_a == 4'(j));
      assign issue_here = issue && (issue_a == 4'(j));
      assign result_here = result_valid && result_givens && (result_a == 4'(j));
      assign granted = grant && request_valid && (request_entry == 3'(j));
      assign pending = request_valid && (request_entry == 3'(j));

      assign want_write[j] = (r_state[j] == WRITING) && !pending;
      assign want_read[j] = (r_state[j] == EMPTY) && r_need[j] && !pending;
      assign handover_write[j] = result_x_next && (result_a == 4'(j));

      // beam samples and rotated rows
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x_valid[j] <= 1'b0;
        end else if (load_write[j] || phase_a || phase_b || own_x) begin
          x_valid[j] <= 1'b1;
        end else if (issue_here || (issue && issue_b_present && (issue_b == 4'(j)))) begin
          x_valid[j] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load_write[j]) begin
          x_value[j] <= load_data[j*SAMPLE_BITS +: SAMPLE_BITS];
        end else if (phase_a) begin
          x_value[j] <= {result_xa, result_ya};
        end else if (phase_b) begin
          x_value[j] <= {result_xb, result_yb};
        end else if (own_x) begin
          x_value[j] <= result_x;
        end
      end

      // factor entry after forgetting, then the rotated entry
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          r_state[j] <= EMPTY;
          r_row[j] <= 3'd0;
          r_publish[j] <= 1'b0;
          r_need[j] <= 1'b0;
        end else begin
          case (r_state[j])
            EMPTY: begin
              if (granted) begin
                r_state[j] <= READING;
              end
            end
            READING: begin
              if (read_valid && (read_entry == 3'(j))) begin
                r_state[j] <= FULL;
              end
            end
            FULL: begin
              if (issue_here && issue_givens) begin
                r_state[j] <= ROTATING;
              end
            end
            ROTATING: begin
              if (result_here) begin
                r_state[j] <= WRITING;
                r_row[j] <= result_row;
                r_publish[j] <= result_publish;
              end
            end
            WRITING: begin
              if (granted) begin
                r_state[j] <= EMPTY;
              end
            end
            default: begin
              r_state[j] <= EMPTY;
            end
          endcase
          if (receive || (row_advance && !fold_end && (4'(j) >= 4'(issue_row) + 4'd1))) begin
            r_need[j] <= 1'b1;
          end else if (granted && !request_write) begin
            r_need[j] <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (read_valid && (read_entry == 3'(j)) && (r_state[j] == READING)) begin
          r_value[j] <= read_data;
        end else if (result_here) begin
          r_value[j] <= result_r;
        end
      end
    end else begin : g_unused
      logic load_unused;

      assign load_unused = load_write[j] | (|load_data[j*SAMPLE_BITS +: SAMPLE_BITS]);
      assign x_valid[j] = 1'b0;
      assign x_value[j] = '0;
      assign r_value[j] = '0;
      assign r_state[j] = EMPTY;
      assign r_row[j] = 3'd0;
      assign r_publish[j] = 1'b0;
      assign r_need[j] = 1'b0;
      assign want_write[j] = 1'b0;
      assign want_read[j] = 1'b0;
      assign handover_write[j] = 1'b0;
    end
  end

  // occupancy
  logic [7:0] entry_busy;

  for (genvar j = 0; j < 8; j++) begin : g_occupancy
    assign entry_busy[j] = (r_state[j] != EMPTY) || r_need[j];
  end

  assign busy = holding || (|entry_busy) || request_valid;

endmodule
