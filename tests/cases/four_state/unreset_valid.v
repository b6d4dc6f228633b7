module bethel_doa (ck_core, ck_ring, rst_core_n, rst_ring_n, scan_en, scan_mode, scan_in, scan_out,
  strm_in_data, strm_in_valid, strm_in_sop, strm_out_data, strm_out_valid, strm_out_sop,
  ring_in_data, ring_in_frame, ring_out_data, ring_out_frame, rpt_data, rpt_valid, rpt_ready);
  input ck_core;
  input ck_ring;
  input rst_core_n;
  input rst_ring_n;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [95:0] strm_in_data;
  input strm_in_valid;
  input strm_in_sop;
  output [95:0] strm_out_data;
  output strm_out_valid;
  output strm_out_sop;
  input [7:0] ring_in_data;
  input ring_in_frame;
  output [7:0] ring_out_data;
  output ring_out_frame;
  output [63:0] rpt_data;
  output rpt_valid;
  input rpt_ready;

  wire high;
  wire loop;

  // the valid flop holds its own output and is never reset, so it stays unknown
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 valid_flop (.CLK(ck_core), .RESET_B(high), .D(loop), .Q(loop));
  sg13g2_buf_1 valid_buffer (.A(loop), .X(strm_out_valid));

  sg13g2_dfrbpq_1 sop_flop (.CLK(ck_core), .RESET_B(rst_core_n), .D(strm_in_sop), .Q(strm_out_sop));
  sg13g2_dfrbpq_1 frame_flop (.CLK(ck_ring), .RESET_B(rst_ring_n), .D(ring_in_frame), .Q(ring_out_frame));
  sg13g2_dfrbpq_1 report_flop (.CLK(ck_core), .RESET_B(rst_core_n), .D(rpt_ready), .Q(rpt_valid));
  assign strm_out_data = strm_in_data;
  assign ring_out_data = ring_in_data;
  assign rpt_data = 64'd0;
  assign scan_out = scan_in;
endmodule
