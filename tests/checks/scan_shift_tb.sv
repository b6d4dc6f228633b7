`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 8192;

  // both clocks at the tester's 25 MHz and in phase, so every chain shifts on the same edges
  logic ck_core = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [95:0] strm_out_data;
  logic strm_out_valid;
  logic strm_out_sop;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [63:0] rpt_data;
  logic rpt_valid;

  always #20.0 ck_core = ~ck_core;

  bethel_doa dut (
    .ck_core        (ck_core),
    .ck_ring        (ck_core),
    .rst_core_n     (rst_n),
    .rst_ring_n     (rst_n),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .strm_in_data   (96'd0),
    .strm_in_valid  (1'b0),
    .strm_in_sop    (1'b0),
    .strm_out_data  (strm_out_data),
    .strm_out_valid (strm_out_valid),
    .strm_out_sop   (strm_out_sop),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b0)
  );

  logic [7:0] shifted_in [MAX_CYCLES];
  logic [7:0] seen_out [MAX_CYCLES];
  logic [31:0] state [8];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("ERROR: +cycles=N up to %0d", MAX_CYCLES);
      $finish;
    end
    for (int c = 0; c < 8; c++) begin
      state[c] = 32'h1234_5678 + 32'h0101_0101 * c;
    end
    repeat (4) @(negedge ck_core);
    rst_n = 1'b1;
    repeat (4) @(negedge ck_core);

    // a bit a cycle into each chain, and scan_out sampled before the next edge
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < 8; c++) begin
        state[c] = state[c] * 1103515245 + 12345;
        scan_in[c] = state[c][16];
      end
      shifted_in[t] = scan_in;
      @(posedge ck_core);
      #1.0;
      seen_out[t] = scan_out;
      @(negedge ck_core);
    end

    // the bit shifted in at edge t leaves after edge t + length - 1
    for (int c = 0; c < 8; c++) begin
      int length;
      length = 0;
      for (int delay = 0; delay < cycles - 64 && length == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int t = 0; t + delay < cycles; t++) begin
          if (seen_out[t + delay][c] !== shifted_in[t][c]) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          length = delay + 1;
        end
      end
      $display("CHAIN %0d %0d", c, length);
    end
    $display("DONE");
    $finish;
  end

endmodule
