`timescale 1ns / 1ps

module bethel_doa_tb;

  // register map
  localparam logic [15:0] REG_CONTROL        = 16'h0000;
  localparam logic [15:0] REG_FORGET         = 16'h0001;
  localparam logic [15:0] REG_BEAM_SHIFT     = 16'h0002;
  localparam logic [15:0] REG_WEIGHTS        = 16'h0003;
  localparam logic [15:0] REG_INDICES        = 16'h0004;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_SNAPSHOT_DROPS = 16'h0009;
  localparam logic [15:0] REG_REPORT_DROPS   = 16'h000A;
  localparam logic [15:0] REG_WRITE_DROPS    = 16'h000B;
  localparam logic [15:0] REG_FRAME_ERRORS   = 16'h000C;

  localparam logic [1:0] OP_NOP   = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_TABLE = 2'b11;

  // rpt_valid rises in the cycle after report_tick (timer 896)
  localparam int REPORT_OFFSET = 897;

  localparam int MAX_BEATS   = 4096;
  localparam int MAX_TABLE   = 1536;
  localparam int MAX_REPORTS = 64;

  // clocks
  real  period_ns;
  logic ck_core;
  logic ck_ring;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.944;
    end
    ck_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      ck_core = ~ck_core;
    end
  end

  // the ring clock starts at an odd offset so that its edges walk across ck_core
  initial begin
    ck_ring = 1'b0;
    #13.37;
    forever begin
      #20.0;
      ck_ring = ~ck_ring;
    end
  end

  // design
  logic        rst_core_n;
  logic        rst_ring_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [95:0] strm_in_data;
  logic        strm_in_valid;
  logic        strm_in_sop;
  logic [95:0] strm_out_data;
  logic        strm_out_valid;
  logic        strm_out_sop;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_ready;

  bethel_doa dut (
    .ck_core        (ck_core),
    .ck_ring        (ck_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .strm_in_data   (strm_in_data),
    .strm_in_valid  (strm_in_valid),
    .strm_in_sop    (strm_in_sop),
    .strm_out_data  (strm_out_data),
    .strm_out_valid (strm_out_valid),
    .strm_out_sop   (strm_out_sop),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready)
  );

  // bookkeeping
  string test_name;
  int    errors;
  int    checks;

  // expected values of the counters
  int expect_write_drops;
  int expect_frame_errors;
  int expect_snapshot_drops;
  int expect_report_drops;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns, core cycle %0d, ring cycle %0d: %s", $realtime, cycle, ring_cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // core side: one process samples the outputs and drives the inputs at each falling edge
  int unsigned cycle;
  int unsigned ring_cycle;

  logic [97:0] beat_schedule [int unsigned];

  logic [97:0] stream_history [4];
  int          stream_known;
  int          stream_latency_seen;
  int          stream_sop_in [$];
  int          stream_sop_in_count;

  bit          ready_policy;
  bit          rpt_valid_last;
  logic [63:0] rpt_data_last;
  bit          rpt_taken_last;
  int          report_rise [$];
  logic [63:0] report_expect [$];
  logic [63:0] report_seen [$];
  int          report_taken;
  int          report_sequence;
  bit          core_reset_seen;

  initial begin
    cycle = 0;
    forever begin
      @(posedge ck_core);
      cycle++;
    end
  end

  initial begin
    strm_in_data = '0;
    strm_in_valid = 1'b0;
    strm_in_sop = 1'b0;
    rpt_ready = 1'b0;
    stream_known = 0;
    stream_latency_seen = 0;
    rpt_valid_last = 1'b0;
    rpt_taken_last = 1'b0;
    forever begin
      @(negedge ck_core);
      sample_stream();
      sample_report();
      drive_stream();
      rpt_ready = ready_policy;
    end
  end

  // pass-through: every output cycle equals the input of two cycles before
  task automatic sample_stream();
    logic [97:0] sent;
    if (stream_known >= 2) begin
      sent = stream_history[1];
      checks++;
      if (strm_out_valid !== sent[97] || strm_out_sop !== sent[96]) begin
        fail($sformatf("pass-through control: out valid %b sop %b, sent valid %b sop %b",
                       strm_out_valid, strm_out_sop, sent[97], sent[96]));
      end else if (sent[97] && strm_out_data !== sent[95:0]) begin
        fail($sformatf("pass-through data: out %h sent %h", strm_out_data, sent[95:0]));
      end
    end

    // latency as seen on a start of snapshot
    if (strm_out_valid === 1'b1 && strm_out_sop === 1'b1 && stream_sop_in.size() > 0) begin
      stream_latency_seen = cycle - stream_sop_in.pop_front();
    end
  endtask

  task automatic drive_stream();
    logic [97:0] beat;
    if (beat_schedule.exists(cycle)) begin
      beat = beat_schedule[cycle];
      beat_schedule.delete(cycle);
      strm_in_valid = 1'b1;
      strm_in_sop = beat[96];
      strm_in_data = beat[95:0];
      if (beat[96]) begin
        stream_sop_in.push_back(cycle);
        stream_sop_in_count++;
      end
    end else begin
      strm_in_valid = 1'b0;
      strm_in_sop = 1'b0;
    end
    stream_history[3] = stream_history[2];
    stream_history[2] = stream_history[1];
    stream_history[1] = stream_history[0];
    stream_history[0] = {strm_in_valid, strm_in_sop, strm_in_data};
    stream_known++;
  endtask

  // report port: handshake rules, expected contents, sequence numbers
  task automatic sample_report();
    bit taken;
    if (!rst_core_n) begin
      core_reset_seen = 1'b1;
    end

    if (rpt_valid === 1'bx || rpt_valid === 1'bz) begin
      if (rst_core_n && cycle > 8) begin
        fail("rpt_valid unknown");
      end
      return;
    end

    // a core reset drops a waiting report at once
    if (!rst_core_n && (rpt_valid !== 1'b0 || rpt_data !== 64'd0)) begin
      fail("rpt_valid or rpt_data not 0 during core reset");
    end

    if (rpt_valid_last && !rpt_taken_last && !core_reset_seen) begin
      check(rpt_valid == 1'b1, "rpt_valid fell before the report was taken");
      check(rpt_data === rpt_data_last, $sformatf("rpt_data changed while waiting: %h to %h", rpt_data_last, rpt_data));
    end
    if (rpt_taken_last) begin
      check(rpt_valid == 1'b0, "rpt_valid did not fall after the report was taken");
    end

    if (rpt_valid && (!rpt_valid_last || rpt_taken_last || core_reset_seen)) begin
      report_rise.push_back(cycle);
    end

    taken = rpt_valid && ready_policy;
    if (taken) begin
      accept_report(rpt_data);
    end

    rpt_valid_last = rpt_valid;
    rpt_data_last = rpt_data;
    rpt_taken_last = taken;
    core_reset_seen = 1'b0;
  endtask

  task automatic accept_report(input logic [63:0] data);
    logic [63:0] expected;
    report_taken++;
    report_seen.push_back(data);
    check(data[39:32] == report_sequence[7:0],
          $sformatf("report sequence %0d, expected %0d", data[39:32], report_sequence[7:0]));
    report_sequence++;
    if (report_expect.size() == 0) begin
      fail($sformatf("unexpected report %h", data));
      return;
    end
    expected = report_expect.pop_front();
    expected[39:32] = data[39:32];
    checks++;
    if (data !== expected) begin
      fail($sformatf("report %0d: got %h expected %h (angle0 %h/%h angle1 %h/%h flags %h/%h)", report_taken - 1,
                     data, expected, data[15:0], expected[15:0], data[31:16], expected[31:16],
                     data[43:40], expected[43:40]));
    end
  endtask

  // ring side: one process samples ring_out and drives ring_in at each falling edge of ck_ring
  typedef struct {
    logic       frame;
    logic       pass;
    logic [7:0] data;
    logic [7:0] expect_data;
    logic [7:0] expect_mask;
    int         packet;
    int         index;
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  ring_byte_t ring_history [3];
  int         ring_packets;
  int         ring_drive_packet;
  int         ring_drive_index;
  int         ring_packets_out;
  logic [55:0] ring_capture [int];
  bit         ring_frame_out_last;
  int         ring_out_length;

  initial begin
    ring_cycle = 0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    ring_state = RING_UNARMED;
    ring_dead = 1;
    ring_assert_at = -1;
    ring_release_at = -1;
    ring_packets = 0;
    ring_packets_out = 0;
    for (int i = 0; i < 3; i++) begin
      ring_history[i] = '{frame: 1'b0, pass: 1'b0, data: 8'h00, expect_data: 8'h00, expect_mask: 8'h00, packet: -1, index: 0};
    end
    forever begin
      @(negedge ck_ring);
      ring_cycle++;
      sample_ring();
      drive_ring();
    end
  end

  // ring_out carries ring_in of two cycles before, rewritten only where the packet says so
  task automatic sample_ring();
    ring_byte_t sent;
    sent = ring_history[1];
    if (!rst_ring_n) begin
      check(ring_out_frame === 1'b0 && ring_out_data === 8'h00, "ring outputs not 0 during ring reset");
      expect_write_drops = 0;
      expect_frame_errors = 0;
      for (int i = 0; i < 2; i++) begin
        if (ring_history[i].pass && ring_history[i].packet >= 0) begin
          ring_packet_killed[ring_history[i].packet] = 1'b1;
        end
        ring_history[i].pass = 1'b0;
      end
      return;
    end
    checks++;
    if (ring_out_frame !== sent.pass) begin
      fail($sformatf("ring_out_frame %b, expected %b from ring_in two cycles before (packet %0d byte %0d)",
                     ring_out_frame, sent.pass, sent.packet, sent.index));
      return;
    end
    if (!sent.pass) begin
      return;
    end
    if (((ring_out_data ^ sent.expect_data) & sent.expect_mask) != 8'h00) begin
      fail($sformatf("ring byte %0d of packet %0d: got %h expected %h mask %h", sent.index, sent.packet,
                     ring_out_data, sent.expect_data, sent.expect_mask));
    end
    if (sent.packet >= 0 && sent.index < 7) begin
      logic [55:0] bytes;
      bytes = ring_capture.exists(sent.packet) ? ring_capture[sent.packet] : 56'd0;
      bytes[8 * (6 - sent.index) +: 8] = ring_out_data;
      ring_capture[sent.packet] = bytes;
      if (sent.index == 6) begin
        ring_packets_out = sent.packet + 1;
      end
    end
  endtask

  // after a ring reset the stage takes a frame as a packet only once it has sampled ring_in_frame
  // low, from the first cycle after the reset on (the third rising edge after the pin rises);
  // a frame running before that is removed from the ring and counted when it ends
  typedef enum {RING_UNARMED, RING_ARMED, RING_PASSING, RING_REMOVING} ring_state_t;

  ring_state_t ring_state;
  int          ring_dead;
  bit          ring_removed_live;
  bit          ring_packet_killed [int];
  int          ring_assert_at;
  int          ring_release_at;

  task automatic drive_ring();
    ring_byte_t next;
    bit         live;
    if (ring_queue.size() > 0) begin
      next = ring_queue.pop_front();
    end else begin
      next = '{frame: 1'b0, pass: 1'b0, data: 8'h00, expect_data: 8'h00, expect_mask: 8'h00, packet: -1, index: 0};
    end
    ring_in_frame = next.frame;
    ring_in_data = next.data;
    ring_drive_packet = next.packet;
    ring_drive_index = next.index;

    if (!rst_ring_n) begin
      ring_dead = 1;
      live = 1'b0;
    end else if (ring_dead > 0) begin
      ring_dead--;
      live = 1'b0;
    end else begin
      live = 1'b1;
    end
    next.pass = 1'b0;
    if (!live) begin
      ring_state = RING_UNARMED;
      ring_removed_live = 1'b0;
    end else if (!next.frame) begin
      if (ring_state == RING_REMOVING && ring_removed_live) begin
        expect_frame_errors++;
      end
      ring_state = RING_ARMED;
      ring_removed_live = 1'b0;
    end else if (ring_state == RING_ARMED || ring_state == RING_PASSING) begin
      ring_state = RING_PASSING;
      next.pass = 1'b1;
    end else begin
      ring_state = RING_REMOVING;
      ring_removed_live = 1'b1;
    end
    if (next.frame && !next.pass && next.packet >= 0) begin
      ring_packet_killed[next.packet] = 1'b1;
    end

    ring_history[2] = ring_history[1];
    ring_history[1] = ring_history[0];
    ring_history[0] = next;

    // scheduled ring resets act right after the drive, so a release lies just after a falling edge
    if (ring_cycle == ring_assert_at) begin
      rst_ring_n = 1'b0;
    end
    if (ring_cycle == ring_release_at) begin
      rst_ring_n = 1'b1;
    end
  endtask

  // queue one packet and return its number; a read whose value is not given is captured unchecked
  function automatic int ring_post(input logic [1:0] op, input logic [5:0] hop, input logic [15:0] address,
                                   input logic [31:0] data, input bit read_known, input logic [31:0] read_value,
                                   input int length, input int gap);
    logic [7:0] bytes [8];
    logic [7:0] out_header;
    bit         executes;
    int         packet;
    packet = ring_packets;
    ring_packets++;
    executes = (hop == 6'd1) || (hop == 6'd63);
    out_header = (hop == 6'd0 || hop == 6'd63) ? {op, hop} : {op, hop - 6'd1};
    bytes[0] = {op, hop};
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    bytes[7] = 8'h5a;
    for (int i = 0; i < length; i++) begin
      ring_byte_t item;
      item.frame = 1'b1;
      item.pass = 1'b0;
      item.data = bytes[i];
      item.packet = packet;
      item.index = i;
      item.expect_data = (i == 0) ? out_header : bytes[i];
      item.expect_mask = 8'hff;
      if (length == 7 && op == OP_READ && executes && i >= 3) begin
        item.expect_data = read_value[8 * (6 - i) +: 8];
        item.expect_mask = read_known ? 8'hff : 8'h00;
      end
      ring_queue.push_back(item);
    end
    for (int i = 0; i < gap; i++) begin
      ring_queue.push_back('{frame: 1'b0, pass: 1'b0, data: 8'h00, expect_data: 8'h00, expect_mask: 8'h00, packet: -1, index: 0});
    end
    return packet;
  endfunction

  task automatic ring_wait_idle();
    while (ring_queue.size() > 0) begin
      @(negedge ck_ring);
    end
  endtask

  task automatic ring_wait_packet(input int packet);
    int limit;
    limit = ring_cycle + 64 + 12 * ring_queue.size();
    while (ring_packets_out <= packet && ring_cycle < limit) begin
      @(negedge ck_ring);
    end
    if (ring_packets_out <= packet) begin
      fail($sformatf("ring packet %0d never left the instance", packet));
    end
    // the write executes after the frame ends
    repeat (2) @(negedge ck_ring);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    int packet;
    packet = ring_post(OP_WRITE, 6'd1, address, data, 1'b0, 32'd0, 7, 1);
    ring_wait_packet(packet);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    int packet;
    packet = ring_post(OP_READ, 6'd1, address, 32'd0, 1'b0, 32'd0, 7, 1);
    ring_wait_packet(packet);
    value = ring_capture[packet][31:0];
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // the crossing completes within the minimum packet spacing
  localparam int TABLE_GAP = 1;

  task automatic table_write(input logic [15:0] address, input logic [31:0] data);
    void'(ring_post(OP_TABLE, 6'd1, address, data, 1'b0, 32'd0, 7, TABLE_GAP));
  endtask

  task automatic check_counters(input string what);
    reg_expect(REG_WRITE_DROPS, expect_write_drops & 32'hffff, {what, " write drops"});
    reg_expect(REG_FRAME_ERRORS, expect_frame_errors & 32'hffff, {what, " frame errors"});
  endtask

  // status counters cross from the core by a repeated handshake, so allow them time to arrive
  task automatic check_core_counters(input string what);
    repeat (40) @(negedge ck_ring);
    reg_expect(REG_SNAPSHOT_DROPS, expect_snapshot_drops & 32'hffff, {what, " snapshot drops"});
    reg_expect(REG_REPORT_DROPS, expect_report_drops & 32'hffff, {what, " report drops"});
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge ck_core);
  endtask

  task automatic wait_until_cycle(input int unsigned target);
    while (cycle < target) begin
      @(negedge ck_core);
    end
  endtask

  // status: [0] enable, [1] core active, [2] core ready, [3] table write in flight
  task automatic wait_core_idle(input string what);
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while ((status[1] || !status[2] || status[3]) && tries < 400);
    if (status[1] || !status[2] || status[3]) begin
      fail($sformatf("%s: core not idle, status %h", what, status));
    end
  endtask

  // resets
  task automatic reset_all();
    // start from a falling edge, so that every asynchronous reset acts, also behind closed clock gates
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_core(2);
    @(negedge ck_ring);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_core(6);
    repeat (3) @(negedge ck_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (6) @(negedge ck_ring);
    report_sequence = 0;
    expect_write_drops = 0;
    expect_frame_errors = 0;
    expect_snapshot_drops = 0;
    expect_report_drops = 0;
  endtask

  // case files written by model/gen_cases.py
  string       case_dir;
  logic [31:0] case_config [64];
  logic [47:0] case_tables [MAX_TABLE];
  logic [127:0] case_beats [MAX_BEATS];
  logic [63:0] case_reports [MAX_REPORTS];

  // config words: 0 FORGET, 1 BEAM_SHIFT, 2 WEIGHTS, 3 INDICES, 4 beats, 5 reports, 6 table writes,
  // 7 snapshot drops expected in the session
  task automatic load_case(input string name);
    string path;
    for (int i = 0; i < 64; i++) begin
      case_config[i] = 32'hxxxxxxxx;
    end
    path = {case_dir, "/", name, ".cfg"};
    $readmemh(path, case_config);
    if ($isunknown(case_config[7])) begin
      fail({"case file unreadable or short: ", path});
      $finish;
    end
    if (case_config[4] > MAX_BEATS || case_config[5] > MAX_REPORTS || case_config[6] > MAX_TABLE) begin
      fail({"case too large: ", name});
      $finish;
    end
    if (case_config[4] > 0) begin
      path = {case_dir, "/", name, ".beats"};
      case_beats[case_config[4] - 1] = 'x;
      $readmemh(path, case_beats);
      if ($isunknown(case_beats[case_config[4] - 1])) begin
        fail({"case file unreadable or short: ", path});
      end
    end
    if (case_config[5] > 0) begin
      path = {case_dir, "/", name, ".reports"};
      case_reports[case_config[5] - 1] = 'x;
      $readmemh(path, case_reports);
      if ($isunknown(case_reports[case_config[5] - 1])) begin
        fail({"case file unreadable or short: ", path});
      end
    end
    if (case_config[6] > 0) begin
      path = {case_dir, "/", name, ".tables"};
      case_tables[case_config[6] - 1] = 'x;
      $readmemh(path, case_tables);
      if ($isunknown(case_tables[case_config[6] - 1])) begin
        fail({"case file unreadable or short: ", path});
      end
    end
  endtask

  task automatic load_tables(input string what);
    for (int i = 0; i < case_config[6]; i++) begin
      table_write(case_tables[i][47:32], case_tables[i][31:0]);
      if (ring_queue.size() > 64) begin
        ring_wait_idle();
      end
    end
    ring_wait_idle();
    repeat (12) @(negedge ck_ring);
    reg_expect(REG_WRITE_DROPS, expect_write_drops & 32'hffff, {what, " table load write drops"});
  endtask

  task automatic write_config(input string what);
    reg_write(REG_FORGET, case_config[0]);
    reg_write(REG_BEAM_SHIFT, case_config[1]);
    reg_write(REG_WEIGHTS, case_config[2]);
    reg_write(REG_INDICES, case_config[3]);
    reg_expect(REG_FORGET, case_config[0] & 32'hf, {what, " FORGET"});
    reg_expect(REG_BEAM_SHIFT, case_config[1] & 32'hf, {what, " BEAM_SHIFT"});
    reg_expect(REG_WEIGHTS, case_config[2], {what, " WEIGHTS"});
    reg_expect(REG_INDICES, case_config[3] & 32'h7f7f, {what, " INDICES"});
  endtask

  // timer 0 is estimated from the enable write, which takes effect two ring cycles after its
  // seventh byte; the core starts three cycles after it first samples the new value. The first
  // report, loaded at timer 896, gives the exact value, which must lie within a few cycles, and
  // the case files are built to give the same result anywhere in that window.
  localparam int ALIGNMENT = 6;

  int unsigned timer_zero;
  int          first_report;

  task automatic enable_estimate(input string what);
    int packet;
    packet = ring_post(OP_WRITE, 6'd1, REG_CONTROL, 32'd1, 1'b0, 32'd0, 7, 1);
    while (!(ring_drive_packet == packet && ring_drive_index == 6)) begin
      @(negedge ck_ring);
    end
    repeat (3) @(posedge ck_ring);
    timer_zero = cycle + 3;
    first_report = report_rise.size();
  endtask

  task automatic check_alignment(input string what);
    int measured;
    while (report_rise.size() == first_report && cycle < timer_zero + 1400) begin
      @(negedge ck_core);
    end
    if (report_rise.size() == first_report) begin
      fail({what, ": no first report after enable"});
      return;
    end
    measured = report_rise[first_report] - REPORT_OFFSET;
    $display("%s: timer 0 in cycle %0d, estimated %0d", what, measured, timer_zero);
    if (measured < int'(timer_zero) - ALIGNMENT || measured > int'(timer_zero) + ALIGNMENT) begin
      fail($sformatf("%s: timer 0 in cycle %0d, estimated %0d from the enable write", what, measured, timer_zero));
    end
    timer_zero = measured;
  endtask

  task automatic post_beats(input int first, input int count, input int unsigned base);
    for (int i = first; i < first + count; i++) begin
      int unsigned at;
      at = base + case_beats[i][119:96];
      if (at <= cycle + 1) begin
        fail($sformatf("beat %0d scheduled in the past (cycle %0d, now %0d)", i, at, cycle));
      end
      if (beat_schedule.exists(at)) begin
        fail($sformatf("two beats scheduled in cycle %0d", at));
      end
      beat_schedule[at] = {1'b1, case_beats[i][120], case_beats[i][95:0]};
    end
  endtask

  int session_base;

  task automatic wait_reports(input int count, input int unsigned limit, input string what);
    int target;
    target = session_base + count;
    while (report_taken < target && cycle < limit) begin
      @(negedge ck_core);
    end
    if (report_taken < target) begin
      fail($sformatf("%s: %0d of %0d reports arrived", what, report_taken - session_base, count));
    end
  endtask

  task automatic wait_stream_done();
    while (beat_schedule.num() > 0) begin
      @(negedge ck_core);
    end
    wait_core(4);
  endtask

  // one enable period checked against the model: configure, load, enable, stream, compare, disable
  task automatic run_session(input string name, input bit tables, input bit disable_after);
    int last;
    load_case(name);
    write_config(name);
    if (tables) begin
      load_tables(name);
    end
    report_expect.delete();
    for (int i = 0; i < case_config[5]; i++) begin
      report_expect.push_back(case_reports[i]);
    end
    session_base = report_taken;
    enable_estimate(name);
    post_beats(0, case_config[4], timer_zero);
    check_alignment(name);
    wait_reports(case_config[5], timer_zero + 1024 * case_config[5] + 64, name);
    expect_snapshot_drops += case_config[7];
    if (disable_after) begin
      disable_and_drain(name);
    end
  endtask

  // the core must be idle within 720 cycles of seeing the disable; the margin covers the
  // synchronizers and one status read
  localparam int DRAIN_CYCLES = 720;
  localparam int DRAIN_MARGIN = 200;

  task automatic disable_and_drain(input string what);
    int unsigned start;
    reg_write(REG_CONTROL, 32'd0);
    start = cycle;
    wait_core_idle(what);
    $display("%s: idle %0d cycles after the disable", what, cycle - start);
    check(cycle - start < DRAIN_CYCLES + DRAIN_MARGIN, $sformatf("%s: idle %0d cycles after the disable", what, cycle - start));
    wait_stream_done();
    check(report_expect.size() == 0, $sformatf("%s: %0d expected reports missing", what, report_expect.size()));
    report_expect.delete();
  endtask

  // a background stream for the pass-through when no snapshot is absorbed
  task automatic post_background(input int unsigned start, input int snapshots, input int spacing, input int seed);
    int unsigned at;
    int          state;
    state = seed;
    for (int s = 0; s < snapshots; s++) begin
      for (int b = 0; b < 8; b++) begin
        logic [95:0] data;
        for (int w = 0; w < 3; w++) begin
          state = state * 1103515245 + 12345;
          data[32 * w +: 32] = state;
        end
        at = start + s * 256 + b * spacing;
        if (!beat_schedule.exists(at)) begin
          beat_schedule[at] = {1'b1, (b == 0), data};
        end
      end
    end
  endtask

  // individual runs
  task automatic test_workload();
    int unsigned first_sop;
    int unsigned last_sop;
    int          sops_before;
    int          absorbed;
    int          report_first;

    reset_all();
    post_background(cycle + 20, 40, 32, 7);
    load_case("workload");
    write_config("workload");
    load_tables("workload");
    check_counters("workload after load");
    wait_stream_done();
    $display("FIGURE load_end_ns %0d", int'($realtime));

    report_expect.delete();
    for (int i = 0; i < case_config[5]; i++) begin
      report_expect.push_back(case_reports[i]);
    end
    session_base = report_taken;
    enable_estimate("workload");
    sops_before = stream_sop_in_count;
    post_beats(0, case_config[4], timer_zero);
    first_sop = timer_zero + case_beats[0][119:96];
    last_sop = first_sop;
    for (int i = 0; i < case_config[4]; i++) begin
      if (case_beats[i][120]) begin
        last_sop = timer_zero + case_beats[i][119:96];
      end
    end
    check_alignment("workload");
    report_first = report_rise.size() - 1;
    wait_reports(case_config[5], timer_zero + 1024 * case_config[5] + 64, "workload");
    $display("FIGURE workload_end_ns %0d", int'($realtime));

    expect_snapshot_drops += case_config[7];
    check_core_counters("workload");
    absorbed = stream_sop_in_count - sops_before - case_config[7];
    if (absorbed > 1) begin
      $display("FIGURE snapshot_cycles %0d", (last_sop - first_sop) / (absorbed - 1));
    end else begin
      fail("workload: no snapshots absorbed");
    end
    if (report_rise.size() - report_first >= 2) begin
      int gap;
      gap = report_rise[report_first + 1] - report_rise[report_first];
      for (int i = report_first + 1; i < report_rise.size(); i++) begin
        check(report_rise[i] - report_rise[i - 1] == gap,
              $sformatf("report spacing %0d then %0d", gap, report_rise[i] - report_rise[i - 1]));
      end
      $display("FIGURE report_cycles %0d", gap);
    end else begin
      fail("workload: fewer than two reports");
    end
    $display("FIGURE stream_latency %0d", stream_latency_seen);
    check(stream_latency_seen == 2, $sformatf("stream latency %0d, specified 2", stream_latency_seen));
    disable_and_drain("workload");
  endtask

  task automatic test_idle();
    reset_all();
    post_background(cycle + 10, 24, 32, 11);
    wait_stream_done();
    reg_expect(REG_STATUS, 32'h4, "idle status");
    check(report_rise.size() == 0, "idle: a report appeared");
    check(stream_latency_seen == 2, $sformatf("idle: stream latency %0d", stream_latency_seen));
    check_core_counters("idle");
    check_counters("idle");
  endtask

  task automatic test_tracking();
    reset_all();
    run_session("track_zero", 1'b1, 1'b1);
    run_session("track_one", 1'b0, 1'b1);
    run_session("track_cross", 1'b0, 1'b1);
    run_session("track_ends", 1'b0, 1'b1);
    run_session("track_conjugate", 1'b0, 1'b1);
    run_session("track_same", 1'b0, 1'b1);
    run_session("track_guard_empty", 1'b0, 1'b1);
    run_session("track_guard_neighbour", 1'b0, 1'b1);
    run_session("track_tie", 1'b0, 1'b1);
    run_session("track_faint", 1'b0, 1'b1);
    check_core_counters("tracking");
    check_counters("tracking");
  endtask

  // one snapshot per period, taken at slot 0 and then at slot 3: each fold must reach the fit
  task automatic test_slow_stream();
    reset_all();
    run_session("slow_slot0", 1'b1, 1'b1);
    run_session("slow_slot3", 1'b0, 1'b1);
    check_core_counters("slow stream");
    check_counters("slow stream");
  endtask

  // a steering vector of -1 - 1j in every entry at p0: the seed's column 0 has a squared norm of 2^34
  task automatic test_norm_edge();
    reset_all();
    run_session("norm_edge", 1'b1, 1'b1);
    check_core_counters("norm edge");
    check_counters("norm edge");
  endtask

  // column 1's candidate 1 at its norm floor: in seeding (p0 = 5, p1 = 6, nearly parallel
  // steering vectors) and in fits on one source in little noise, each with a normalized squared
  // norm within a factor of 4 below its limit, so that the candidate is held (model/gen_cases.py)
  task automatic test_floor_edge();
    reset_all();
    run_session("floor_seed", 1'b1, 1'b1);
    run_session("floor_fit", 1'b0, 1'b1);
    check_core_counters("floor edge");
    check_counters("floor edge");
  endtask

  // a table word rewritten with its own value: a write that completes, repeats or is lost leaves
  // the table as it was, and any other outcome shows in the reports of a later session
  logic [15:0] same_address;
  logic [31:0] same_data;

  task automatic keep_same_word();
    same_address = case_tables[8'h23][47:32];
    same_data = case_tables[8'h23][31:0];
  endtask

  task automatic table_same(input int gap);
    void'(ring_post(OP_TABLE, 6'd1, same_address, same_data, 1'b0, 32'd0, 7, gap));
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ck_ring);
  endtask

  task automatic post_snapshot(input int unsigned start, input int spacing, input int seed);
    int state;
    state = seed;
    for (int b = 0; b < 8; b++) begin
      logic [95:0] data;
      for (int w = 0; w < 3; w++) begin
        state = state * 1103515245 + 12345;
        data[32 * w +: 32] = state;
      end
      beat_schedule[start + b * spacing] = {1'b1, (b == 0), data};
    end
  endtask

  // a core reset pin pulse; returns the first cycle after the reset
  task automatic core_reset_pulse(input int cycles, output int unsigned first_after);
    @(negedge ck_core);
    #1;
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge ck_core);
    #1;
    rst_core_n = 1'b1;
    first_after = cycle + 2;
    report_sequence = 0;
    expect_snapshot_drops = 0;
    expect_report_drops = 0;
  endtask

  task automatic test_core_reset();
    logic [31:0]  value;
    int unsigned  first_after;
    int unsigned  restart;
    int           packet;

    reset_all();
    load_case("core_reset_before");
    keep_same_word();
    write_config("core_reset_before");
    load_tables("core_reset_before");

    // held reset while idle: core_ready reads 0 and every write that needs idle is refused
    @(negedge ck_core);
    rst_core_n = 1'b0;
    wait_ring(4);
    reg_read(REG_STATUS, value);
    check(value[2] == 1'b0, $sformatf("core reset: STATUS %h, core ready still set", value));
    table_same(1);
    reg_write(REG_FORGET, 32'd5);
    reg_write(REG_CONTROL, 32'd1);
    expect_write_drops += 3;
    reg_expect(REG_CONTROL, 32'd0, "core reset: enable set while the core is in reset");
    reg_expect(REG_FORGET, case_config[0], "core reset: FORGET written while the core is in reset");
    @(negedge ck_core);
    #1;
    rst_core_n = 1'b1;
    wait_ring(6);
    reg_expect(REG_STATUS, 32'h4, "core reset: status after the end");
    check_counters("core reset held");

    // three-cycle core resets across a table-write handshake, one core cycle further each time
    for (int offset = 0; offset < 40; offset += 3) begin
      int unsigned dummy;
      packet = ring_post(OP_TABLE, 6'd1, same_address, same_data, 1'b0, 32'd0, 7, 1);
      while (!(ring_drive_packet == packet && ring_drive_index == 6)) begin
        @(negedge ck_ring);
      end
      repeat (3) @(posedge ck_ring);
      wait_core(offset);
      core_reset_pulse(3, dummy);
      wait_ring(8);
      reg_read(REG_STATUS, value);
      check(value == 32'h4, $sformatf("core reset %0d cycles into a table write: STATUS %h", offset, value));
    end
    table_same(1);
    wait_ring(10);
    check_counters("core reset in table writes");
    reg_expect(REG_STATUS, 32'h4, "core reset in table writes: status");

    // reset in mid-traffic with a report waiting and a ring packet passing
    report_expect.delete();
    for (int i = 0; i < 2; i++) begin
      report_expect.push_back(case_reports[i]);
    end
    session_base = report_taken;
    enable_estimate("core_reset_before");
    post_beats(0, case_config[4], timer_zero);
    check_alignment("core_reset_before");
    wait_reports(2, timer_zero + 2048, "core_reset_before");
    ready_policy = 1'b0;
    wait_until_cycle(timer_zero + 2048 + 900);
    check(rpt_valid === 1'b1, "core_reset_before: third report not waiting");
    packet = ring_post(OP_READ, 6'd1, REG_STATUS, 32'd0, 1'b0, 32'd0, 7, 1);
    wait_until_cycle(timer_zero + 2048 + 960);
    core_reset_pulse(5, first_after);
    beat_schedule.delete();

    // first cycle after the reset: a start of snapshot and rpt_ready
    post_snapshot(first_after, 24, 99);
    while (cycle < first_after) begin
      @(negedge ck_core);
      if (cycle == first_after - 1) begin
        ready_policy = 1'b1;
      end
    end
    check(rpt_valid === 1'b0, "core reset: rpt_valid in the first cycle after the reset");

    // enable is still set, so the core starts again; the intake starts by discarding, so the rest
    // of that snapshot is ignored without a count
    load_case("core_reset_after");
    report_expect.delete();
    for (int i = 0; i < case_config[5]; i++) begin
      report_expect.push_back(case_reports[i]);
    end
    session_base = report_taken;
    timer_zero = first_after + 3;
    restart = timer_zero;
    first_report = report_rise.size();
    post_beats(0, case_config[4], timer_zero);
    check_alignment("core_reset_after");

    // the synchronizer first samples the enable at the end of the first cycle after the reset,
    // so the first active cycle is exactly three cycles later
    check(timer_zero == restart, $sformatf("core reset: first active cycle %0d, expected %0d", timer_zero, restart));
    wait_reports(case_config[5], timer_zero + 1024 * case_config[5] + 64, "core_reset_after");
    expect_snapshot_drops = case_config[7];
    check_core_counters("core reset");
    disable_and_drain("core_reset_after");
    check_counters("core reset");
  endtask

  // a ring reset asserted after the drive in ring cycle assert_at and released after release_at
  task automatic ring_reset_at(input int assert_at, input int release_at);
    ring_assert_at = assert_at;
    ring_release_at = release_at;
    while (ring_cycle <= release_at + 1) begin
      @(negedge ck_ring);
    end
  endtask

  task automatic idle_bytes(input int count);
    for (int i = 0; i < count; i++) begin
      ring_queue.push_back('{frame: 1'b0, pass: 1'b0, data: 8'h00, expect_data: 8'h00, expect_mask: 8'h00,
                             packet: -1, index: 0});
    end
  endtask

  task automatic check_reset_registers(input string what);
    reg_expect(REG_CONTROL, 32'd0, {what, " CONTROL"});
    reg_expect(REG_FORGET, 32'd8, {what, " FORGET"});
    reg_expect(REG_BEAM_SHIFT, 32'd0, {what, " BEAM_SHIFT"});
    reg_expect(REG_WEIGHTS, 32'h80008000, {what, " WEIGHTS"});
    reg_expect(REG_INDICES, 32'h00006020, {what, " INDICES"});
  endtask

  task automatic test_ring_reset();
    logic [63:0] waiting;
    int          packet;
    int          base;
    int unsigned start;
    real         delays [8];

    reset_all();
    load_case("ring_reset_before");
    keep_same_word();
    write_config("ring_reset_before");
    load_tables("ring_reset_before");

    // mid-traffic: a report waiting, the next one dropped, then the reset in mid-snapshot and mid-packet
    report_expect.delete();
    for (int i = 0; i < 2; i++) begin
      report_expect.push_back(case_reports[i]);
    end
    session_base = report_taken;
    enable_estimate("ring_reset_before");
    post_beats(0, case_config[4], timer_zero);
    check_alignment("ring_reset_before");
    wait_reports(1, timer_zero + 1024, "ring_reset_before");
    wait_until_cycle(timer_zero + 1024 + 800);
    ready_policy = 1'b0;
    wait_until_cycle(timer_zero + 2048 + 900);
    check(rpt_valid === 1'b1, "ring_reset_before: second report not waiting");
    waiting = rpt_data;
    expect_report_drops = 1;
    wait_until_cycle(timer_zero + 2048 + 940);
    packet = ring_post(OP_READ, 6'd1, REG_WEIGHTS, 32'd0, 1'b0, 32'd0, 7, 1);
    wait_ring(3);
    start = cycle;
    ring_assert_at = ring_cycle + 1;
    wait_ring(4);

    // a packet whose first byte comes in the first cycle after the reset is no packet
    ring_queue.delete();
    idle_bytes(1);
    packet = ring_post(OP_WRITE, 6'd1, REG_WEIGHTS, 32'h11112222, 1'b0, 32'd0, 7, 1);
    ring_release_at = ring_cycle + 1;
    ring_wait_idle();
    wait_ring(4);
    check(ring_packet_killed.exists(packet), "ring reset: the packet in the first cycle after the reset was taken");
    check_reset_registers("ring reset");
    wait_core_idle("ring reset");
    check(cycle - start < 1100 + 200, $sformatf("ring reset: core idle %0d cycles after the reset", cycle - start));
    check(rpt_valid === 1'b1 && rpt_data === waiting, "ring reset: the waiting report was lost");
    wait_ring(20);
    check_core_counters("ring reset");
    check_counters("ring reset");
    ready_policy = 1'b1;
    wait_core(4);
    report_sequence++;
    check(report_expect.size() == 0, "ring reset: waiting report not taken");
    beat_schedule.delete();

    // releases at each byte of back-to-back packets: the running frame is removed, the rest executed
    for (int offset = 0; offset < 7; offset++) begin
      int packets [4];
      ring_wait_idle();
      wait_ring(2);
      base = ring_cycle + 1;
      for (int k = 0; k < 4; k++) begin
        packets[k] = ring_post(OP_WRITE, 6'd1, REG_WEIGHTS, {8'h41, 8'h00, 8'h03, 8'(16 * offset + k)}, 1'b0,
                               32'd0, 7, 1);
      end
      ring_reset_at(base + 2, base + 8 + offset - 2);
      ring_wait_idle();
      wait_ring(4);
      check(ring_packet_killed.exists(packets[1]), $sformatf("ring reset released at byte %0d: packet taken", offset));
      check(!ring_packet_killed.exists(packets[2]), $sformatf("ring reset released at byte %0d: next packet lost", offset));
      reg_expect(REG_WEIGHTS, {8'h41, 8'h00, 8'h03, 8'(16 * offset + 3)},
                 $sformatf("ring reset released at byte %0d", offset));
      check_counters($sformatf("ring reset released at byte %0d", offset));
    end

    // ring resets 1 to 20 ns after a table-write request, and across the status copy
    delays = '{1.0, 7.0, 13.0, 20.0, 41.0, 67.0, 95.0, 123.0};
    foreach (delays[i]) begin
      packet = ring_post(OP_TABLE, 6'd1, same_address, same_data, 1'b0, 32'd0, 7, 1);
      while (!(ring_drive_packet == packet && ring_drive_index == 6)) begin
        @(negedge ck_ring);
      end
      repeat (3) @(posedge ck_ring);
      #(delays[i]);
      rst_ring_n = 1'b0;
      wait_ring(2);
      ring_reset_at(-1, ring_cycle + 1);
      wait_ring(12);
      reg_expect(REG_STATUS, 32'h4, $sformatf("ring reset %.0f ns after a table request: status", delays[i]));
      table_same(1);
      wait_ring(12);
      reg_expect(REG_REPORT_DROPS, 32'd1, $sformatf("ring reset %.0f ns after a table request: status copy", delays[i]));
      check_counters($sformatf("ring reset %.0f ns after a table request", delays[i]));
    end

    run_session("ring_reset_after", 1'b0, 1'b1);
    check_core_counters("ring reset");
    check_counters("ring reset");
  endtask

  task automatic test_errors();
    int          packet;

    reset_all();
    load_case("errors_stream");
    keep_same_word();
    write_config("errors_stream");
    load_tables("errors_stream");

    // refused while idle
    reg_write(REG_FORGET, 32'd3);
    reg_write(REG_FORGET, 32'd11);
    reg_write(REG_STATUS, 32'd1);
    reg_write(16'h0005, 32'd1);
    table_write(16'h0100, 32'h12345678);
    table_write(16'h0800, 32'h12345678);
    ring_wait_idle();
    expect_write_drops += 6;
    reg_expect(REG_FORGET, case_config[0], "FORGET after writes outside 4 to 10");
    reg_expect(16'h0005, 32'd0, "unlisted address");
    reg_expect(16'h0100, 32'd0, "unlisted address");

    // malformed frames, hops that do not reach this instance, no operation, broadcast
    void'(ring_post(OP_WRITE, 6'd1, REG_WEIGHTS, 32'h12341234, 1'b0, 32'd0, 6, 1));
    void'(ring_post(OP_WRITE, 6'd1, REG_WEIGHTS, 32'h12341234, 1'b0, 32'd0, 8, 1));
    void'(ring_post(OP_WRITE, 6'd0, REG_WEIGHTS, 32'h12341234, 1'b0, 32'd0, 7, 1));
    void'(ring_post(OP_WRITE, 6'd2, REG_WEIGHTS, 32'h12341234, 1'b0, 32'd0, 7, 1));
    void'(ring_post(OP_NOP, 6'd1, REG_WEIGHTS, 32'h12341234, 1'b0, 32'd0, 7, 1));
    void'(ring_post(OP_READ, 6'd0, REG_WEIGHTS, 32'h5555aaaa, 1'b0, 32'd0, 7, 1));
    ring_wait_idle();
    expect_frame_errors += 2;
    reg_expect(REG_WEIGHTS, case_config[2], "WEIGHTS after malformed frames and other hops");
    void'(ring_post(OP_WRITE, 6'd63, REG_WEIGHTS, 32'h12341234, 1'b0, 32'd0, 7, 1));
    ring_wait_idle();
    reg_expect(REG_WEIGHTS, 32'h12341234, "WEIGHTS after a broadcast write");
    packet = ring_post(OP_READ, 6'd63, REG_WEIGHTS, 32'd0, 1'b1, 32'h12341234, 7, 1);
    ring_wait_packet(packet);
    reg_write(REG_WEIGHTS, case_config[2]);
    check_counters("errors while idle");

    // the session: intake errors and a full buffer, a report left waiting
    report_expect.delete();
    for (int i = 0; i < case_config[5]; i++) begin
      if (i != 3) begin
        report_expect.push_back(case_reports[i]);
      end
    end
    session_base = report_taken;
    enable_estimate("errors_stream");
    post_beats(0, case_config[4], timer_zero);
    check_alignment("errors_stream");

    // refused while active
    reg_write(REG_FORGET, 32'd5);
    reg_write(REG_WEIGHTS, 32'h00010001);
    reg_write(REG_INDICES, 32'h00000101);
    reg_write(REG_CONTROL, 32'd1);
    table_same(1);
    ring_wait_idle();
    wait_ring(4);
    expect_write_drops += 5;
    reg_expect(REG_FORGET, case_config[0], "FORGET written while active");
    reg_expect(REG_CONTROL, 32'd1, "CONTROL while active");
    check_counters("errors while active");

    wait_until_cycle(timer_zero + 2048 + 700);
    ready_policy = 1'b0;
    wait_until_cycle(timer_zero + 3072 + 950);
    expect_report_drops = 1;
    ready_policy = 1'b1;
    wait_core(2);
    report_sequence++;
    wait_reports(case_config[5] - 1, timer_zero + 1024 * case_config[5] + 64, "errors_stream");
    expect_snapshot_drops += case_config[7];
    check_core_counters("errors");
    disable_and_drain("errors_stream");
    check_counters("errors");
  endtask

  task automatic test_config();
    int unsigned start;

    reset_all();
    run_session("config_first", 1'b1, 1'b1);
    keep_same_word();
    run_session("config_second", 1'b0, 1'b1);

    // disable with the report left waiting: the core still goes idle and takes writes
    load_case("config_waiting");
    write_config("config_waiting");
    report_expect.delete();
    report_expect.push_back(case_reports[0]);
    session_base = report_taken;
    ready_policy = 1'b0;
    enable_estimate("config_waiting");
    post_beats(0, case_config[4], timer_zero);
    check_alignment("config_waiting");
    wait_core(20);
    check(rpt_valid === 1'b1, "config_waiting: report not waiting");
    reg_write(REG_CONTROL, 32'd0);
    start = cycle;
    wait_stream_done();
    wait_core_idle("disable with a report waiting");
    $display("disable with a report waiting: idle %0d cycles after the disable", cycle - start);
    check(cycle - start < DRAIN_CYCLES + DRAIN_MARGIN, $sformatf("disable: idle after %0d cycles", cycle - start));
    table_same(1);
    reg_write(REG_FORGET, 32'd9);
    reg_expect(REG_FORGET, 32'd9, "FORGET after disable with a report waiting");
    check_counters("disable with a report waiting");
    check(rpt_valid === 1'b1, "config_waiting: waiting report lost at disable");
    ready_policy = 1'b1;
    wait_core(4);
    check(report_expect.size() == 0, "config_waiting: report not taken");

    // disable with a fold and a fit under way, then a fresh start
    load_case("config_interrupted");
    write_config("config_interrupted");
    report_expect.delete();
    report_expect.push_back(case_reports[0]);
    session_base = report_taken;
    enable_estimate("config_interrupted");
    post_beats(0, case_config[4], timer_zero);
    check_alignment("config_interrupted");
    wait_until_cycle(timer_zero + 1024 + 300);
    disable_and_drain("config_interrupted");
    run_session("config_fresh", 1'b0, 1'b1);

    // one snapshot every 300 cycles, then none at all
    run_session("config_gap", 1'b0, 1'b1);
    run_session("config_silent", 1'b0, 1'b0);

    // disabled early in a period with no snapshot stored and the last fit done, so nothing is left
    // to finish and the core goes idle at once
    wait_until_cycle(timer_zero + 2048 + 16);
    reg_write(REG_CONTROL, 32'd0);
    start = cycle;
    wait_core_idle("disable with no work");
    $display("disable with no work: idle %0d cycles after the disable", cycle - start);
    check(cycle - start < DRAIN_MARGIN, $sformatf("disable with no work: idle %0d cycles after the disable", cycle - start));
    check(report_expect.size() == 0, "config_silent: expected reports missing");

    // disabled after the last report with a snapshot taken at timer 768: its fold ends at timer
    // 364 of the next period, and no fit may start at timer 128 to keep the core active to 841
    run_session("config_drain", 1'b0, 1'b0);
    reg_write(REG_CONTROL, 32'd0);
    start = cycle;
    wait_core_idle("disable during a fold");
    $display("disable during a fold: idle %0d cycles after the disable, at timer %0d", cycle - start,
             cycle - timer_zero - 2048);
    check(cycle < timer_zero + 2048 + 128 + 713, $sformatf("disable during a fold: idle at timer %0d of the next period",
                                                        cycle - timer_zero - 2048));
    wait_stream_done();
    check(report_expect.size() == 0, "config_drain: expected reports missing");
    check_core_counters("config");
    check_counters("config");
  endtask

  // watchdog
  int unsigned watchdog_cycles;

  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 400000;
    end
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    checks = 0;
    report_taken = 0;
    report_sequence = 0;
    ready_policy = 1'b1;
    stream_sop_in_count = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/bench";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, ck_core %.3f ns", test_name, period_ns);
    wait_core(4);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "tracking": test_tracking();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "errors": test_errors();
      "config": test_config();
      "slow_stream": test_slow_stream();
      "norm_edge": test_norm_edge();
      "floor_edge": test_floor_edge();
      default: fail({"unknown test ", test_name});
    endcase

    wait_core(16);
    $display("%0d checks, %0d errors, %0d core cycles", checks, errors, cycle);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
