`timescale 1ns / 1ps

module four_state_tb;

  logic        ck_core = 1'b0;
  logic        ck_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [7:0]  scan_out;
  logic [95:0] strm_out_data;
  logic        strm_out_valid;
  logic        strm_out_sop;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [63:0] rpt_data;
  logic        rpt_valid;

  always #3.472 ck_core = ~ck_core;
  always #20.0 ck_ring = ~ck_ring;

  bethel_doa dut (
    .ck_core        (ck_core),
    .ck_ring        (ck_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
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

  int unknown_valid;
  int unknown_sop;
  int unknown_frame;
  int unknown_report;
  int unknown_stream_data;
  int unknown_ring_data;
  int unknown_report_data;
  int unknown_scan;

  // both resets held over several cycles of each clock, then released
  initial begin
    #400.0;
    rst_ring_n = 1'b1;
    #40.0;
    rst_core_n = 1'b1;

    // the reset synchronizers and the pass-through settle
    repeat (64) @(posedge ck_core);
    repeat (512) begin
      @(negedge ck_core);
      unknown_valid += $isunknown(strm_out_valid);
      unknown_sop += $isunknown(strm_out_sop);
      unknown_frame += $isunknown(ring_out_frame);
      unknown_report += $isunknown(rpt_valid);
      unknown_stream_data += $isunknown(strm_out_data);
      unknown_ring_data += $isunknown(ring_out_data);
      unknown_report_data += $isunknown(rpt_data);
      unknown_scan += $isunknown(scan_out);
    end
    $display("OUTPUT control strm_out_valid %0d", unknown_valid);
    $display("OUTPUT control strm_out_sop %0d", unknown_sop);
    $display("OUTPUT control ring_out_frame %0d", unknown_frame);
    $display("OUTPUT control rpt_valid %0d", unknown_report);
    $display("OUTPUT data strm_out_data %0d", unknown_stream_data);
    $display("OUTPUT data ring_out_data %0d", unknown_ring_data);
    $display("OUTPUT data rpt_data %0d", unknown_report_data);
    $display("OUTPUT data scan_out %0d", unknown_scan);
    $display("DONE");
    $finish;
  end

endmodule
