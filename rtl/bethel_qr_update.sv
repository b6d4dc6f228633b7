module bethel_qr_update
  import bethel_pkg::*;
#(
  parameter int BANDS = ROTATORS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       active,
  input  logic                       start,
  input  logic                       copy_tick,
  input  logic [3:0]                 forget,
  input  logic                       beam_valid,
  input  logic [2:0]                 beam_tag,
  input  logic [8*2*BEAM_BITS-1:0]   beam_data,
  output logic                       publish_write,
  output logic [5:0]                 publish_addr,
  output logic [63:0]                publish_data,
  output logic                       publish_done,
  output logic                       busy
);

  localparam int SAMPLE_BITS = 2 * LANE_BITS;
  localparam int ENTRY_BITS = 2 * FACTOR_BITS;
  localparam int INPUT_SHIFT = 2;
  localparam logic [5:0] LAST_ADDRESS = 6'd35;

  function automatic int first_row(int band);
    if (BANDS == 1) begin
      return 0;
    end
    if (BANDS == 2) begin
      return band * 4;
    end
    return band * 3;
  endfunction

  function automatic int last_row(int band);
    if (band == BANDS - 1) begin
      return 7;
    end
    return first_row(band + 1) - 1;
  endfunction

  // band signals
  logic                        holding [BANDS];
  logic                        band_busy [BANDS];
  logic                        rotator_busy [BANDS];
  logic                        handover [BANDS];
  logic                        handover_publish [BANDS];
  logic [7:0]                  handover_write [BANDS];
  logic [SAMPLE_BITS-1:0]      handover_data [BANDS];
  logic [BANDS-1:0]            request_valid;
  logic [BANDS-1:0]            request_write;
  logic [BANDS*6-1:0]          request_address;
  logic [BANDS*ENTRY_BITS-1:0] request_data;
  logic [BANDS*3-1:0]          request_entry;
  logic [BANDS-1:0]            request_publish;
  logic [BANDS-1:0]            grant;
  logic [BANDS-1:0]            read_valid;
  logic [2:0]                  read_entry;
  logic [ENTRY_BITS-1:0]       read_data;

  // gate enables on the ungated clock
  // start is held here for a cycle, because the control gate only opens in the cycle after start
  logic             control_enable;
  logic [BANDS-1:0] rotator_enable;
  logic             start_seen;
  logic             control_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      control_enable <= active;
      start_seen <= start;
    end
  end

  bethel_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // beams into lanes, conjugated and scaled
  logic [8*SAMPLE_BITS-1:0] beam_lanes;

  for (genvar b = 0; b < 8; b++) begin : g_beam
    logic signed [BEAM_BITS-1:0] beam_i;
    logic signed [BEAM_BITS-1:0] beam_q;
    logic signed [BEAM_BITS-1:0] conj_q;

    assign beam_i = beam_data[b*2*BEAM_BITS+BEAM_BITS +: BEAM_BITS];
    assign beam_q = beam_data[b*2*BEAM_BITS +: BEAM_BITS];
    assign conj_q = (beam_q == {1'b1, {(BEAM_BITS-1){1'b0}}}) ? {1'b0, {(BEAM_BITS-1){1'b1}}} : -beam_q;
    assign beam_lanes[b*SAMPLE_BITS+LANE_BITS +: LANE_BITS] = LANE_BITS'(beam_i >>> INPUT_SHIFT);
    assign beam_lanes[b*SAMPLE_BITS +: LANE_BITS] = LANE_BITS'(conj_q >>> INPUT_SHIFT);
  end

  // acceptance and publication; a beam snapshot is also discarded while the factor is being copied
  logic       copy_busy;
  logic       accept;
  logic       qualifies;
  logic       already;
  logic       publish_fold;
  logic       published_recent;
  logic       published_parity;
  logic [9:0] published_age;

  assign qualifies = (beam_tag[1:0] == 2'd1) || (beam_tag[1:0] == 2'd2);
  assign already = published_recent && (published_parity == beam_tag[2]);
  assign publish_fold = qualifies && !already;
  assign accept = beam_valid && !holding[0] && !copy_busy;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      published_recent <= 1'b0;
      published_parity <= 1'b0;
      published_age <= 10'd0;
    end else if (start_seen) begin
      published_recent <= 1'b0;
      published_age <= 10'd0;
    end else if (accept && publish_fold) begin
      published_recent <= 1'b1;
      published_parity <= beam_tag[2];
      published_age <= 10'd1;
    end else if (published_recent) begin
      published_age <= published_age + 10'd1;
      if (published_age == 10'd1023) begin
        published_recent <= 1'b0;
      end
    end
  end

  // clearing after start
  logic       clearing;
  logic [5:0] clear_address;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_address <= 6'd0;
    end else if (start_seen) begin
      clearing <= 1'b1;
      clear_address <= 6'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 6'd1;
      if (clear_address == LAST_ADDRESS) begin
        clearing <= 1'b0;
      end
    end
  end

  // bands, each with its rotator
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    logic                     receive;
    logic                     receive_publish;
    logic [7:0]               load_write;
    logic [8*SAMPLE_BITS-1:0] load_data;
    logic                     next_idle;
    logic                     rotator_clk;
    logic                     rotate_valid;
    logic                     rotate_vectoring;
    logic [LANE_BITS-1:0]     rotate_xa;
    logic [LANE_BITS-1:0]     rotate_ya;
    logic [LANE_BITS-1:0]     rotate_xb;
    logic [LANE_BITS-1:0]     rotate_yb;
    logic                     result_valid;
    logic [LANE_BITS-1:0]     result_xa;
    logic [LANE_BITS-1:0]     result_ya;
    logic [LANE_BITS-1:0]     result_xb;
    logic [LANE_BITS-1:0]     result_yb;

    if (b == 0) begin : g_first
      assign receive = accept;
      assign receive_publish = publish_fold;
      assign load_write = {8{accept}};
      assign load_data = beam_lanes;
    end else begin : g_later
      assign receive = handover[b-1];
      assign receive_publish = handover_publish[b-1];
      assign load_write = handover_write[b-1];
      assign load_data = {8{handover_data[b-1]}};
    end

    if (b == BANDS - 1) begin : g_last
      logic handover_unused;

      assign next_idle = 1'b1;
      assign handover_unused = handover[b] | handover_publish[b] | (|handover_write[b]) | (|handover_data[b]);
    end else begin : g_inner
      assign next_idle = !holding[b+1];
    end

    // the first band's gate also opens for an incoming beam
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotator_enable[b] <= 1'b0;
      end else begin
        rotator_enable[b] <= active && (holding[b] || rotator_busy[b] || ((b == 0) && beam_valid));
      end
    end

    bethel_clock_gate u_rotator_gate (
      .clk         (clk),
      .enable      (rotator_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (rotator_clk)
    );

    bethel_qr_band #(
      .FIRST_ROW (first_row(b)),
      .LAST_ROW  (last_row(b)),
      .HAS_NEXT  (b < BANDS - 1)
    ) u_band (
      .clk              (control_clk),
      .rst_n            (rst_n),
      .gate_on          (rotator_enable[b]),
      .receive          (receive),
      .receive_publish  (receive_publish),
      .load_write       (load_write),
      .load_data        (load_data),
      .next_idle        (next_idle),
      .handover         (handover[b]),
      .handover_publish (handover_publish[b]),
      .handover_write   (handover_write[b]),
      .handover_data    (handover_data[b]),
      .rotate_valid     (rotate_valid),
      .rotate_vectoring (rotate_vectoring),
      .rotate_xa        (rotate_xa),
      .rotate_ya        (rotate_ya),
      .rotate_xb        (rotate_xb),
      .rotate_yb        (rotate_yb),
      .result_valid     (result_valid),
      .result_xa        (result_xa),
      .result_ya        (result_ya),
      .result_xb        (result_xb),
      .result_yb        (result_yb),
      .request_valid    (request_valid[b]),
      .request_write    (request_write[b]),
      .request_address  (request_address[b*6 +: 6]),
      .request_data     (request_data[b*ENTRY_BITS +: ENTRY_BITS]),
      .request_entry    (request_entry[b*3 +: 3]),
      .request_publish  (request_publish[b]),
      .grant            (grant[b]),
      .read_valid       (read_valid[b]),
      .read_entry       (read_entry),
      .read_data        (read_data),
      .holding          (holding[b]),
      .busy             (band_busy[b])
    );

    bethel_rotator u_rotator (
      .clk          (rotator_clk),
      .rst_n        (rst_n),
      .in_valid     (rotate_valid),
      .in_vectoring (rotate_vectoring),
      .in_xa        (rotate_xa),
      .in_ya        (rotate_ya),
      .in_xb        (rotate_xb),
      .in_yb        (rotate_yb),
      .out_valid    (result_valid),
      .out_xa       (result_xa),
      .out_ya       (result_ya),
      .out_xb       (result_xb),
      .out_yb       (result_yb),
      .busy         (rotator_busy[b])
    );
  end

  // working factor, copied into the published factor at the copy tick when no fold is at work
  logic             factor_busy;
  logic             copy_request;
  logic [BANDS-1:0] band_active;

  assign copy_request = copy_tick && !beam_valid && !start_seen && !clearing && !factor_busy && !(|band_active);

  bethel_qr_factor #(
    .BANDS (BANDS)
  ) u_factor (
    .clk             (control_clk),
    .rst_n           (rst_n),
    .forget          (forget),
    .clear_valid     (clearing),
    .clear_address   (clear_address),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_entry   (request_entry),
    .request_publish (request_publish),
    .grant           (grant),
    .copy_request    (copy_request),
    .copy_busy       (copy_busy),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .read_data       (read_data),
    .publish_write   (publish_write),
    .publish_addr    (publish_addr),
    .publish_data    (publish_data),
    .publish_done    (publish_done),
    .busy            (factor_busy)
  );

  // occupancy

  for (genvar b = 0; b < BANDS; b++) begin : g_occupancy
    assign band_active[b] = band_busy[b] || rotator_busy[b];
  end

  assign busy = start_seen || clearing || factor_busy || (|band_active);

endmodule
