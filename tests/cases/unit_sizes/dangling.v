module bethel_doa(ck_core, rst_core_n, rpt_ready, rpt_valid);
  input ck_core;
  wire ck_core;
  input rst_core_n;
  wire rst_core_n;
  input rpt_ready;
  wire rpt_ready;
  output rpt_valid;
  wire rpt_valid;
  wire _000000_;
  wire _000001_;
  sg13g2_inv_1 _000002_ (
    .A(rpt_ready),
    .Y(_000000_)
  );
  sg13g2_nand2_1 _000003_ (
    .A(rpt_ready),
    .B(rst_core_n),
    .Y(_000001_)
  );
  (* src = "rtl/bethel_report.sv:40.3" *)
  sg13g2_dfrbpq_1 \u_report.rpt_valid$_DFF_PN0_  (
    .CLK(ck_core),
    .D(_000000_),
    .Q(rpt_valid),
    .RESET_B(rst_core_n)
  );
endmodule
