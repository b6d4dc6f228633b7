module bethel_passthru (
  input  logic        clk,
  input  logic [95:0] strm_in_data,
  input  logic        strm_in_valid,
  input  logic        strm_in_sop,
  output logic [95:0] strm_out_data,
  output logic        strm_out_valid,
  output logic        strm_out_sop,
  output logic [95:0] beat_data,
  output logic        beat_valid,
  output logic        beat_sop
);

  // west edge
  always_ff @(posedge clk) begin
    beat_data  <= strm_in_data;
    beat_valid <= strm_in_valid;
    beat_sop   <= strm_in_sop;
  end

  // east edge
  always_ff @(posedge clk) begin
    strm_out_data  <= beat_data;
    strm_out_valid <= beat_valid;
    strm_out_sop   <= beat_sop;
  end

endmodule
