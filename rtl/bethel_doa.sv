module bethel_doa
  import bethel_pkg::*;
(
  input  logic        ck_core,
  input  logic        ck_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [95:0] strm_in_data,
  input  logic        strm_in_valid,
  input  logic        strm_in_sop,
  output logic [95:0] strm_out_data,
  output logic        strm_out_valid,
  output logic        strm_out_sop,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  // resets
  logic core_rst_n;
  logic ring_rst_n;

  bethel_reset_sync u_core_reset (
    .clk       (ck_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  bethel_reset_sync u_ring_reset (
    .clk       (ck_ring),
    .rst_n     (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // stream pass-through
  logic [95:0] beat_data;
  logic        beat_valid;
  logic        beat_sop;

  bethel_passthru u_passthru (
    .clk            (ck_core),
    .strm_in_data   (strm_in_data),
    .strm_in_valid  (strm_in_valid),
    .strm_in_sop    (strm_in_sop),
    .strm_out_data  (strm_out_data),
    .strm_out_valid (strm_out_valid),
    .strm_out_sop   (strm_out_sop),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_sop       (beat_sop)
  );

  // ring side: ring stage, configuration, status and crossings
  logic        cfg_enable;
  logic [3:0]  cfg_forget;
  logic [3:0]  cfg_shift;
  logic [15:0] cfg_weight0;
  logic [15:0] cfg_weight1;
  logic [6:0]  cfg_index0;
  logic [6:0]  cfg_index1;
  logic        table_req;
  logic [TABLE_ADDR_BITS-1:0] table_req_addr;
  logic [31:0] table_req_data;
  logic        table_ack;
  logic        status_req;
  logic [31:0] status_req_data;
  logic        status_ack;
  logic        core_active;
  logic        core_ready;

  bethel_ring u_ring (
    .clk             (ck_ring),
    .rst_n           (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .cfg_enable      (cfg_enable),
    .cfg_forget      (cfg_forget),
    .cfg_shift       (cfg_shift),
    .cfg_weight0     (cfg_weight0),
    .cfg_weight1     (cfg_weight1),
    .cfg_index0      (cfg_index0),
    .cfg_index1      (cfg_index1),
    .table_req       (table_req),
    .table_req_addr  (table_req_addr),
    .table_req_data  (table_req_data),
    .table_ack       (table_ack),
    .status_req      (status_req),
    .status_req_data (status_req_data),
    .status_ack      (status_ack),
    .core_active     (core_active),
    .core_ready      (core_ready)
  );

  // core side of the table-write crossing
  logic        table_write;
  logic [TABLE_ADDR_BITS-1:0] table_addr;
  logic [31:0] table_data;

  bethel_table_receiver u_table_receiver (
    .clk            (ck_core),
    .rst_n          (core_rst_n),
    .table_req      (table_req),
    .table_req_addr (table_req_addr),
    .table_req_data (table_req_data),
    .table_ack      (table_ack),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_data     (table_data)
  );

  // core side of the status crossing
  logic [15:0] snapshot_drops;
  logic [15:0] report_drops;

  bethel_status_sender u_status_sender (
    .clk             (ck_core),
    .rst_n           (core_rst_n),
    .status_data     ({report_drops, snapshot_drops}),
    .status_req      (status_req),
    .status_req_data (status_req_data),
    .status_ack      (status_ack)
  );

  // core control: enable, configuration copy, period timer, drain
  logic        active;
  logic        start;
  logic        running;
  logic [9:0]  timer;
  logic        period_parity;
  logic        slot_tick;
  logic        fit_start;
  logic        copy_tick;
  logic        report_tick;
  logic [3:0]  run_forget;
  logic [3:0]  run_shift;
  logic [15:0] run_weight0;
  logic [15:0] run_weight1;
  logic [6:0]  run_index0;
  logic [6:0]  run_index1;
  logic        buffer_busy;
  logic        mac_busy;
  logic        qr_busy;
  logic        fit_busy;

  bethel_core_control u_control (
    .clk           (ck_core),
    .rst_n         (core_rst_n),
    .cfg_enable    (cfg_enable),
    .cfg_forget    (cfg_forget),
    .cfg_shift     (cfg_shift),
    .cfg_weight0   (cfg_weight0),
    .cfg_weight1   (cfg_weight1),
    .cfg_index0    (cfg_index0),
    .cfg_index1    (cfg_index1),
    .buffer_busy   (buffer_busy),
    .mac_busy      (mac_busy),
    .qr_busy       (qr_busy),
    .fit_busy      (fit_busy),
    .active        (active),
    .start         (start),
    .running       (running),
    .timer         (timer),
    .period_parity (period_parity),
    .slot_tick     (slot_tick),
    .fit_start     (fit_start),
    .copy_tick     (copy_tick),
    .report_tick   (report_tick),
    .run_forget    (run_forget),
    .run_shift     (run_shift),
    .run_weight0   (run_weight0),
    .run_weight1   (run_weight1),
    .run_index0    (run_index0),
    .run_index1    (run_index1),
    .core_active   (core_active),
    .core_ready    (core_ready)
  );

  // snapshot buffer
  logic        snapshot_ready;
  logic        buffer_read;
  logic [3:0]  buffer_word;
  logic        buffer_pop;
  logic [47:0] buffer_data;

  bethel_snapshot_buffer u_buffer (
    .clk            (ck_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .running        (running),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_sop       (beat_sop),
    .snapshot_ready (snapshot_ready),
    .read           (buffer_read),
    .read_word      (buffer_word),
    .pop            (buffer_pop),
    .read_data      (buffer_data),
    .busy           (buffer_busy),
    .drops          (snapshot_drops)
  );

  // beam MAC
  logic                 beam_valid;
  logic [2:0]           beam_tag;
  logic [8*2*BEAM_BITS-1:0] beam_data;

  bethel_beam_mac u_beam_mac (
    .clk            (ck_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .running        (running),
    .slot_tick      (slot_tick),
    .period_parity  (period_parity),
    .timer          (timer),
    .shift          (run_shift),
    .snapshot_ready (snapshot_ready),
    .buffer_read    (buffer_read),
    .buffer_word    (buffer_word),
    .buffer_pop     (buffer_pop),
    .buffer_data    (buffer_data),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .beam_valid     (beam_valid),
    .beam_tag       (beam_tag),
    .beam_data      (beam_data),
    .busy           (mac_busy)
  );

  // QR update
  logic        publish_write;
  logic [5:0]  publish_addr;
  logic [63:0] publish_data;
  logic        publish_done;

  bethel_qr_update u_qr (
    .clk           (ck_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .active        (active),
    .start         (start),
    .copy_tick     (copy_tick),
    .forget        (run_forget),
    .beam_valid    (beam_valid),
    .beam_tag      (beam_tag),
    .beam_data     (beam_data),
    .publish_write (publish_write),
    .publish_addr  (publish_addr),
    .publish_data  (publish_data),
    .publish_done  (publish_done),
    .busy          (qr_busy)
  );

  // fit
  logic                  fit_done;
  logic [ANGLE_BITS-1:0] fit_angle0;
  logic [ANGLE_BITS-1:0] fit_angle1;
  logic [3:0]            fit_flags;

  bethel_fit u_fit (
    .clk           (ck_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .active        (active),
    .start         (start),
    .fit_start     (fit_start),
    .weight0       (run_weight0),
    .weight1       (run_weight1),
    .index0        (run_index0),
    .index1        (run_index1),
    .publish_write (publish_write),
    .publish_addr  (publish_addr),
    .publish_data  (publish_data),
    .publish_done  (publish_done),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .fit_done      (fit_done),
    .angle0        (fit_angle0),
    .angle1        (fit_angle1),
    .flags         (fit_flags),
    .busy          (fit_busy)
  );

  // angle report
  bethel_report u_report (
    .clk         (ck_core),
    .rst_n       (core_rst_n),
    .report_tick (report_tick),
    .fit_done    (fit_done),
    .angle0      (fit_angle0),
    .angle1      (fit_angle1),
    .flags       (fit_flags),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .drops       (report_drops)
  );

endmodule
