module bethel_beam_mac
  import bethel_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       active,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       running,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       slot_tick,
  input  logic                       period_parity,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                 timer,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                 shift,
  input  logic                       snapshot_ready,
  output logic                       buffer_read,
  output logic [3:0]                 buffer_word,
  output logic                       buffer_pop,
  input  logic [47:0]                buffer_data,
  input  logic                       table_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TABLE_ADDR_BITS-1:0] table_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                table_data,
  output logic                       beam_valid,
  output logic [2:0]                 beam_tag,
  output logic [8*2*BEAM_BITS-1:0]   beam_data,
  output logic                       busy
);

  localparam int LANE_DELAY = 9;

  logic        gate_enable;
  logic        gated_clk;
  logic        table_select;
  logic        table_pending;
  logic        sram_gate_enable;
  logic        sram_clk;

  logic        run;
  logic [7:0]  step;
  logic [2:0]  tag_run;
  logic [2:0]  tag_done;

  logic        coeff_enable;
  logic        coeff_write;
  logic [7:0]  coeff_address;
  logic [31:0] coeff_write_data;
  logic [31:0] coeff_read_data;
  logic [31:0] coeff;

  logic [LANE_DELAY:1] lane_valid;
  logic [3:1]          lane_half;
  logic [7:1]          lane_first;
  logic [LANE_DELAY:1] lane_last;
  logic [2:0]          lane_beam [LANE_DELAY:1];

  logic [23:0]        element;
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;

  logic signed [33:0] chain_i [6];
  logic signed [33:0] chain_q [6];
  logic signed [33:0] prior_i;
  logic signed [33:0] prior_q;
  logic [16:0]        low_i;
  logic [16:0]        low_q;
  logic               carry_i;
  logic               carry_q;
  logic [16:0]        prior_high_i;
  logic [16:0]        prior_high_q;
  logic [16:0]        product_high_i;
  logic [16:0]        product_high_q;
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;

  logic               final_valid;
  logic [2:0]         final_beam;
  logic               round_valid;
  logic [2:0]         round_beam;
  logic signed [19:0] beam_i;
  logic signed [19:0] beam_q;
  logic [39:0]        staged [7];
  logic               beam_after;

  // clock gates
  assign table_select = table_write & ~table_addr[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable      <= 1'b0;
      table_pending    <= 1'b0;
      sram_gate_enable <= 1'b0;
    end else begin
      gate_enable      <= active;
      table_pending    <= table_select;
      sram_gate_enable <= active | table_select | table_pending;
    end
  end

  bethel_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  bethel_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run      <= 1'b0;
      step     <= 8'd0;
      tag_run  <= 3'd0;
      tag_done <= 3'd0;
    end else begin
      if (slot_tick & snapshot_ready) begin
        run     <= 1'b1;
        step    <= 8'd0;
        tag_run <= {period_parity, timer[9:8]};
      end else begin
        if (step == 8'd255) begin
          run <= 1'b0;
        end
        step <= step + 8'(run);
      end
      if (run & (step == 8'd255)) begin
        tag_done <= tag_run;
      end
    end
  end

  assign buffer_read = run & (step[3:0] == 4'd0);
  assign buffer_word = step[7:4];
  assign buffer_pop  = run & (step == 8'd240);

  // beam matrix, word e*8+b
  // the table write is taken from the receiver's holding registers one cycle after its pulse
  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_enable <= 1'b0;
      coeff_write  <= 1'b0;
    end else begin
      coeff_enable <= table_pending | run;
      coeff_write  <= table_pending;
    end
  end

  always_ff @(posedge sram_clk) begin
    if (table_pending) begin
      coeff_address    <= table_addr[7:0];
      coeff_write_data <= table_data;
    end else begin
      coeff_address <= step;
    end
  end

  bethel_sram_256x32 u_sram (
    .clk        (sram_clk),
    .enable     (coeff_enable),
    .write      (coeff_write),
    .address    (coeff_address),
    .write_data (coeff_write_data),
    .read_data  (coeff_read_data)
  );

  always_ff @(posedge sram_clk) begin
    coeff <= coeff_read_data;
  end

  // step fields follow the data through the read and multiply stages
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[LANE_DELAY-1:1], run};
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_half  <= {lane_half[2:1], step[3]};
    lane_first <= {lane_first[6:1], step[7:3] == 5'd0};
    lane_last  <= {lane_last[LANE_DELAY-1:1], step[7:3] == 5'd31};
    lane_beam[1] <= step[2:0];
    for (int i = 2; i <= LANE_DELAY; i++) begin
      lane_beam[i] <= lane_beam[i-1];
    end
  end

  // complex multiply
  assign element = lane_half[3] ? buffer_data[47:24] : buffer_data[23:0];

  bethel_beam_multiplier u_multiplier (
    .clk       (gated_clk),
    .x_i       (element[23:12]),
    .x_q       (element[11:0]),
    .c_i       (coeff[31:16]),
    .c_q       (coeff[15:0]),
    .product_i (product_i),
    .product_q (product_q)
  );

  // accumulate, one beam per cycle
  // the eight sums circulate through the adder, its two register stages and a six-stage chain, so
  // a beam's sum comes back exactly eight cycles after it left
  always_ff @(posedge gated_clk) begin
    if (lane_first[7]) begin
      prior_i <= '0;
      prior_q <= '0;
    end else begin
      prior_i <= chain_i[5];
      prior_q <= chain_q[5];
    end
  end

  // the 34-bit add is split in halves over two cycles
  always_ff @(posedge gated_clk) begin
    {carry_i, low_i} <= {1'b0, prior_i[16:0]} + {1'b0, product_i[16:0]};
    {carry_q, low_q} <= {1'b0, prior_q[16:0]} + {1'b0, product_q[16:0]};
    prior_high_i     <= prior_i[33:17];
    prior_high_q     <= prior_q[33:17];
    product_high_i   <= {{5{product_i[28]}}, product_i[28:17]};
    product_high_q   <= {{5{product_q[28]}}, product_q[28:17]};
  end

  assign total_i = {prior_high_i + product_high_i + 17'(carry_i), low_i};
  assign total_q = {prior_high_q + product_high_q + 17'(carry_q), low_q};

  always_ff @(posedge gated_clk) begin
    chain_i[0] <= total_i;
    chain_q[0] <= total_q;
    for (int k = 1; k < 6; k++) begin
      chain_i[k] <= chain_i[k-1];
      chain_q[k] <= chain_q[k-1];
    end
  end

  // round and saturate
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_beam  <= 3'd0;
      round_valid <= 1'b0;
      round_beam  <= 3'd0;
    end else begin
      final_valid <= lane_valid[9] & lane_last[9];
      final_beam  <= lane_beam[9];
      round_valid <= final_valid;
      round_beam  <= final_beam;
    end
  end

  bethel_beam_round u_round_i (
    .clk   (gated_clk),
    .sum   (chain_i[0]),
    .shift (shift),
    .beam  (beam_i)
  );

  bethel_beam_round u_round_q (
    .clk   (gated_clk),
    .sum   (chain_q[0]),
    .shift (shift),
    .beam  (beam_q)
  );

  // beams 0 to 6 wait so that beam_data changes only with beam_valid
  always_ff @(posedge gated_clk) begin
    if (round_valid & (round_beam != 3'd7)) begin
      staged[round_beam] <= {beam_i, beam_q};
    end
    if (round_valid & (round_beam == 3'd7)) begin
      beam_data <= {beam_i, beam_q, staged[6], staged[5], staged[4], staged[3], staged[2], staged[1], staged[0]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_after <= 1'b0;
      beam_tag   <= 3'd0;
    end else begin
      beam_valid <= round_valid & (round_beam == 3'd7);
      beam_after <= beam_valid;
      if (round_valid & (round_beam == 3'd7)) begin
        beam_tag <= tag_done;
      end
    end
  end

  assign busy = run | (|lane_valid) | final_valid | round_valid | beam_valid | beam_after;

endmodule
