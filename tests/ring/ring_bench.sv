`timescale 1ps / 1ps

module ring_bench;
  import bethel_pkg::*;

  localparam int COUNT        = 4;
  localparam int RING_HALF    = 20000;
  localparam int CORE_HALF    = 3472;
  localparam int TRACE_DEPTH  = 4096;
  localparam int WRITES_DEPTH = 64;

  localparam logic [15:0] FORGET         = 16'h0001;
  localparam logic [15:0] BEAM_SHIFT     = 16'h0002;
  localparam logic [15:0] CONTROL        = 16'h0000;
  localparam logic [15:0] STATUS         = 16'h0008;
  localparam logic [15:0] SNAPSHOT_DROPS = 16'h0009;
  localparam logic [15:0] REPORT_DROPS   = 16'h000A;
  localparam logic [15:0] WRITE_DROPS    = 16'h000B;
  localparam logic [15:0] FRAME_ERRORS   = 16'h000C;

  // clocks, asynchronous to each other
  logic ck_ring = 1'b0;
  logic ck_core = 1'b0;
  logic core_hold = 1'b0;

  initial begin
    #7001;
    forever #RING_HALF ck_ring = ~ck_ring;
  end

  initial begin
    #1234;
    forever begin
      #CORE_HALF;
      if (!core_hold) begin
        ck_core = ~ck_core;
      end
    end
  end

  // chain of instances
  logic [COUNT-1:0] ring_rst_n;
  logic [COUNT-1:0] core_rst_n;
  logic [7:0]       chain_data [COUNT+1];
  logic             chain_frame [COUNT+1];

  logic [COUNT-1:0] table_req;
  logic [TABLE_ADDR_BITS-1:0] table_req_addr [COUNT];
  logic [31:0]      table_req_data [COUNT];
  logic [COUNT-1:0] table_ack;
  logic [COUNT-1:0] status_req;
  logic [31:0]      status_req_data [COUNT];
  logic [COUNT-1:0] status_ack;
  logic [COUNT-1:0] table_write;
  logic [TABLE_ADDR_BITS-1:0] table_addr [COUNT];
  logic [31:0]      table_data [COUNT];
  logic [COUNT-1:0] cfg_enable;

  // core side seen by the crossings
  logic [COUNT-1:0] bench_active;
  logic [COUNT-1:0] core_active;
  logic [COUNT-1:0] core_ready;
  logic [15:0]      bench_snapshot_drops [COUNT];
  logic [15:0]      bench_report_drops [COUNT];
  logic [15:0]      snapshot_drops [COUNT];
  logic [15:0]      report_drops [COUNT];

  for (genvar i = 0; i < COUNT; i++) begin : g_instance
    logic [3:0]  cfg_forget;
    logic [3:0]  cfg_shift;
    logic [15:0] cfg_weight0;
    logic [15:0] cfg_weight1;
    logic [6:0]  cfg_index0;
    logic [6:0]  cfg_index1;

    logic        active_q;
    logic        ready_q;
    logic [15:0] snapshot_q;
    logic [15:0] report_q;

    always_ff @(posedge ck_core or negedge core_rst_n[i]) begin
      if (!core_rst_n[i]) begin
        active_q   <= 1'b0;
        ready_q    <= 1'b0;
        snapshot_q <= 16'd0;
        report_q   <= 16'd0;
      end else begin
        active_q   <= bench_active[i];
        ready_q    <= 1'b1;
        snapshot_q <= bench_snapshot_drops[i];
        report_q   <= bench_report_drops[i];
      end
    end

    assign core_active[i]    = active_q;
    assign core_ready[i]     = ready_q;
    assign snapshot_drops[i] = snapshot_q;
    assign report_drops[i]   = report_q;

    bethel_ring u_ring (
      .clk             (ck_ring),
      .rst_n           (ring_rst_n[i]),
      .ring_in_data    (chain_data[i]),
      .ring_in_frame   (chain_frame[i]),
      .ring_out_data   (chain_data[i+1]),
      .ring_out_frame  (chain_frame[i+1]),
      .cfg_enable      (cfg_enable[i]),
      .cfg_forget      (cfg_forget),
      .cfg_shift       (cfg_shift),
      .cfg_weight0     (cfg_weight0),
      .cfg_weight1     (cfg_weight1),
      .cfg_index0      (cfg_index0),
      .cfg_index1      (cfg_index1),
      .table_req       (table_req[i]),
      .table_req_addr  (table_req_addr[i]),
      .table_req_data  (table_req_data[i]),
      .table_ack       (table_ack[i]),
      .status_req      (status_req[i]),
      .status_req_data (status_req_data[i]),
      .status_ack      (status_ack[i]),
      .core_active     (core_active[i]),
      .core_ready      (core_ready[i])
    );

    bethel_table_receiver u_table_receiver (
      .clk            (ck_core),
      .rst_n          (core_rst_n[i]),
      .table_req      (table_req[i]),
      .table_req_addr (table_req_addr[i]),
      .table_req_data (table_req_data[i]),
      .table_ack      (table_ack[i]),
      .table_write    (table_write[i]),
      .table_addr     (table_addr[i]),
      .table_data     (table_data[i])
    );

    bethel_status_sender u_status_sender (
      .clk             (ck_core),
      .rst_n           (core_rst_n[i]),
      .status_data     ({report_drops[i], snapshot_drops[i]}),
      .status_req      (status_req[i]),
      .status_req_data (status_req_data[i]),
      .status_ack      (status_ack[i])
    );
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // table writes seen by each core, one cycle each
  logic [42:0] written [COUNT][$];
  logic [COUNT-1:0] last_write = '0;
  int long_pulses = 0;

  always @(posedge ck_core) begin
    for (int i = 0; i < COUNT; i++) begin
      if (table_write[i] === 1'b1) begin
        written[i].push_back({table_addr[i], table_data[i]});
        if (last_write[i]) begin
          long_pulses++;
        end
      end
    end
    last_write <= table_write;
  end

  // frames leaving the east end
  logic [7:0] returned [$][$];
  logic [7:0] current [$];
  logic       in_return = 1'b0;

  always @(posedge ck_ring) begin
    #1;
    if (chain_frame[COUNT] === 1'b1) begin
      current.push_back(chain_data[COUNT]);
      in_return = 1'b1;
    end else if (in_return) begin
      returned.push_back(current);
      current = {};
      in_return = 1'b0;
    end
  end

  // ring input, changed at the falling edge
  logic [7:0] in_data = 8'd0;
  logic       in_frame = 1'b0;

  assign chain_data[0]  = in_data;
  assign chain_frame[0] = in_frame;

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge ck_ring);
      in_data  = 8'd0;
      in_frame = 1'b0;
    end
  endtask

  task automatic send_bytes(input logic [7:0] bytes [$]);
    foreach (bytes[k]) begin
      @(negedge ck_ring);
      in_data  = bytes[k];
      in_frame = 1'b1;
    end
    @(negedge ck_ring);
    in_data  = 8'd0;
    in_frame = 1'b0;
  endtask

  function automatic void packet(output logic [7:0] bytes [$], input logic [1:0] op,
                                 input logic [5:0] hop, input logic [15:0] address,
                                 input logic [31:0] data);
    bytes = {8'({op, hop}), address[15:8], address[7:0], data[31:24], data[23:16], data[15:8],
             data[7:0]};
  endfunction

  task automatic send(input logic [1:0] op, input logic [5:0] hop, input logic [15:0] address,
                      input logic [31:0] data);
    logic [7:0] bytes [$];
    packet(bytes, op, hop, address, data);
    send_bytes(bytes);
  endtask

  // register read of one node, through the whole chain
  task automatic read(input int node, input logic [15:0] address, output logic [31:0] data);
    logic [7:0] frame [$];
    send(2'b10, 6'(node + 1), address, 32'd0);
    idle_cycles(2 * COUNT + 2);
    data = 32'hxxxx_xxxx;
    if (returned.size() > 0) begin
      frame = returned[$];
      if (frame.size() == 7 && frame[0] == 8'h80 && {frame[1], frame[2]} == address) begin
        data = {frame[3], frame[4], frame[5], frame[6]};
      end
    end
    returned = {};
  endtask

  task automatic expect_read(input int node, input logic [15:0] address,
                             input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(node, address, data);
    check(data === expected, $sformatf("%s: instance %0d address %h read %h, expected %h",
                                       what, node, address, data, expected));
  endtask

  task automatic write(input int node, input logic [15:0] address, input logic [31:0] data);
    send(2'b01, 6'(node + 1), address, data);
  endtask

  task automatic table_write_packet(input int node, input logic [15:0] address,
                                    input logic [31:0] data);
    send(2'b11, 6'(node + 1), address, data);
  endtask

  task automatic release_core(input int node);
    @(negedge ck_core);
    core_rst_n[node] = 1'b1;
  endtask

  task automatic release_ring(input int node);
    @(negedge ck_ring);
    ring_rst_n[node] = 1'b1;
  endtask

  // waits until the table handshake of an node is at rest
  task automatic settle_table(input int node, output bit done);
    done = 1'b0;
    for (int k = 0; k < 100 && !done; k++) begin
      @(posedge ck_ring);
      done = !table_req[node] && !table_ack[node];
    end
    idle_cycles(4);
  endtask


  // a request rises only with its acknowledge low, also after a reset of either side
  int early_requests = 0;

  for (genvar i = 0; i < COUNT; i++) begin : g_protocol
    always @(posedge table_req[i]) begin
      if (table_ack[i] !== 1'b0) begin
        early_requests++;
        $display("table request %0d rose with acknowledge high at %0t ps", i, $time);
      end
    end

    always @(posedge status_req[i]) begin
      if (status_ack[i] !== 1'b0) begin
        early_requests++;
        $display("status request %0d rose with acknowledge high at %0t ps", i, $time);
      end
    end
  end

  // the bench must end even when a handshake hangs
  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // output frame stays low while a ring is in reset
  int reset_frames = 0;

  always @(posedge ck_ring) begin
    #1;
    for (int i = 0; i < COUNT; i++) begin
      if (!ring_rst_n[i] && chain_frame[i+1] !== 1'b0) begin
        reset_frames++;
      end
    end
  end

  function automatic logic [42:0] entry(input logic [15:0] address, input logic [31:0] data);
    return {address[TABLE_ADDR_BITS-1:0], data};
  endfunction

  // ring reset released at every byte of back-to-back packets
  task automatic test_reset_in_frame();
    logic [7:0] stream [$];
    logic [7:0] bytes [$];
    logic [31:0] downstream;
    logic [31:0] after;
    for (int p = 0; p <= 7; p++) begin
      read(1, FRAME_ERRORS, downstream);
      @(negedge ck_ring);
      ring_rst_n[0] = 1'b0;
      idle_cycles(3);

      packet(bytes, 2'b01, 6'd1, FORGET, 32'h4100_0207);
      stream = bytes;
      stream.push_back(8'h00);
      packet(bytes, 2'b01, 6'd1, BEAM_SHIFT, 32'(p + 1));
      stream = {stream, bytes};
      stream.push_back(8'h00);
      fork
        begin
          foreach (stream[k]) begin
            @(negedge ck_ring);
            in_data  = stream[k];
            in_frame = (k != 7) && (k != 15);
          end
          @(negedge ck_ring);
          in_data  = 8'd0;
          in_frame = 1'b0;
        end
        begin
          repeat (p + 1) @(negedge ck_ring);
          ring_rst_n[0] = 1'b1;
        end
      join
      idle_cycles(2 * COUNT + 2);

      expect_read(0, FORGET, 32'd8, $sformatf("reset released at byte %0d, first packet", p));
      expect_read(0, BEAM_SHIFT, 32'(p + 1),
                  $sformatf("reset released at byte %0d, second packet", p));
      expect_read(0, FRAME_ERRORS, (p <= 6) ? 32'd1 : 32'd0,
                  $sformatf("reset released at byte %0d, frame errors", p));
      expect_read(0, WRITE_DROPS, 32'd0, $sformatf("reset released at byte %0d, write drops", p));
      read(1, FRAME_ERRORS, after);
      check(after == downstream,
            $sformatf("reset released at byte %0d: the fragment reached instance 1", p));
    end
    check(reset_frames == 0, "ring_out_frame low during ring reset");
  endtask

  // configuration and table writes refused while the core is active or in reset
  task automatic test_refused();
    logic [31:0] drops;
    read(1, WRITE_DROPS, drops);
    written[1] = {};
    bench_active[1] = 1'b1;
    idle_cycles(6);
    expect_read(1, STATUS, 32'h6, "status while active");
    write(1, FORGET, 32'd5);
    write(1, BEAM_SHIFT, 32'd3);
    write(1, CONTROL, 32'd1);
    table_write_packet(1, 16'h0011, 32'h1111_1111);
    idle_cycles(20);
    expect_read(1, WRITE_DROPS, drops + 4, "writes dropped while active");
    expect_read(1, FORGET, 32'd6, "FORGET kept while active");
    expect_read(1, BEAM_SHIFT, 32'd15, "BEAM_SHIFT kept while active");
    expect_read(1, CONTROL, 32'd0, "enable not set while active");
    check(written[1].size() == 0, "no table write while active");

    bench_active[1] = 1'b0;
    idle_cycles(6);
    write(1, CONTROL, 32'd1);
    expect_read(1, CONTROL, 32'd1, "enable set while idle");
    bench_active[1] = 1'b1;
    idle_cycles(6);
    write(1, CONTROL, 32'd0);
    expect_read(1, CONTROL, 32'd0, "enable cleared while active");
    expect_read(1, WRITE_DROPS, drops + 4, "clearing enable is not dropped");
    bench_active[1] = 1'b0;

    @(negedge ck_core);
    core_rst_n[1] = 1'b0;
    idle_cycles(6);
    expect_read(1, STATUS, 32'h0, "status while the core is in reset");
    write(1, FORGET, 32'd5);
    table_write_packet(1, 16'h0012, 32'h2222_2222);
    idle_cycles(20);
    expect_read(1, WRITE_DROPS, drops + 6, "writes dropped while the core is in reset");
    check(written[1].size() == 0, "no table write while the core is in reset");
    release_core(1);
    idle_cycles(6);
    write(1, FORGET, 32'd5);
    expect_read(1, FORGET, 32'd5, "FORGET written after core reset");
  endtask

  // a second table write, and enable, while one is still in flight
  task automatic test_in_flight();
    logic [31:0] drops;
    written[0] = {};
    read(0, WRITE_DROPS, drops);
    table_write_packet(0, 16'h0020, 32'h0102_0304);
    expect_read(0, STATUS, 32'hC, "table write in flight in STATUS");
    idle_cycles(10);
    expect_read(0, STATUS, 32'h4, "table write complete in STATUS");
    check(written[0].size() == 1 && written[0][0] === entry(16'h0020, 32'h0102_0304),
          "table write data at the core");

    // holding ck_core is the only way to keep a write in flight for a whole packet
    written[0] = {};
    core_hold = 1'b1;
    table_write_packet(0, 16'h0021, 32'hAAAA_0001);
    table_write_packet(0, 16'h0022, 32'hAAAA_0002);
    write(0, CONTROL, 32'd1);
    idle_cycles(4);
    core_hold = 1'b0;
    idle_cycles(20);
    expect_read(0, WRITE_DROPS, drops + 2, "table write and enable dropped while in flight");
    expect_read(0, CONTROL, 32'd0, "enable not set while in flight");
    check(written[0].size() == 1 && written[0][0] === entry(16'h0021, 32'hAAAA_0001),
          "only the first table write reaches the core");
  endtask

  // ring reset 1 to 20 ns after a table-write request rises
  int r3_written = 0;

  task automatic test_ring_reset_after_request();
    bit done;
    for (int d = 1; d <= 20; d++) begin
      written[0] = {};
      fork
        table_write_packet(0, 16'(8'h40 + d), 32'hA5A5_0000 + 32'(d));
        begin
          @(posedge table_req[0]);
          #(d * 1000);
          ring_rst_n[0] = 1'b0;
        end
      join
      idle_cycles(3);
      release_ring(0);
      settle_table(0, done);
      check(done, $sformatf("ring reset %0d ns after request: handshake at rest", d));
      check(written[0].size() == 0 ||
            (written[0].size() == 1 && written[0][0] === entry(16'(8'h40 + d),
                                                              32'hA5A5_0000 + 32'(d))),
            $sformatf("ring reset %0d ns after request: %0d writes, first %h", d,
                      written[0].size(), (written[0].size() > 0) ? written[0][0] : 43'd0));
      r3_written += written[0].size();

      written[0] = {};
      table_write_packet(0, 16'h0400 + 16'(d), 32'h5A5A_0000 + 32'(d));
      settle_table(0, done);
      check(written[0].size() == 1 &&
            written[0][0] === entry(16'h0400 + 16'(d), 32'h5A5A_0000 + 32'(d)),
            $sformatf("ring reset %0d ns after request: next table write", d));
    end
    $display("ring reset after request: %0d of 20 writes reached the core", r3_written);
  endtask

  // core reset for 3 core cycles while the ring waits for acknowledge
  task automatic test_core_reset_in_handshake();
    bit done;
    for (int off = 0; off <= 15; off++) begin
      written[0] = {};
      fork
        table_write_packet(0, 16'(8'h80 + off), 32'h3C3C_0000 + 32'(off));
        begin
          @(posedge table_req[0]);
          repeat (off) @(posedge ck_core);
          #100;
          core_rst_n[0] = 1'b0;
          repeat (3) @(posedge ck_core);
          release_core(0);
        end
      join
      settle_table(0, done);
      check(done, $sformatf("core reset %0d cycles after request: handshake at rest", off));
      check(written[0].size() >= 1 && written[0].size() <= 2 &&
            written[0][0] === entry(16'(8'h80 + off), 32'h3C3C_0000 + 32'(off)) &&
            written[0][$] === written[0][0],
            $sformatf("core reset %0d cycles after request: %0d writes", off,
                      written[0].size()));

      written[0] = {};
      idle_cycles(4);
      table_write_packet(0, 16'h0500 + 16'(off), 32'h6969_0000 + 32'(off));
      settle_table(0, done);
      check(written[0].size() == 1 &&
            written[0][0] === entry(16'h0500 + 16'(off), 32'h6969_0000 + 32'(off)),
            $sformatf("core reset %0d cycles after request: next table write", off));
    end
  endtask

  // status copies survive a reset of either side in mid-transfer
  task automatic test_status_resets();
    logic [15:0] value;
    for (int off = 0; off <= 11; off++) begin
      value = 16'h1000 + 16'(off);
      @(posedge status_req[0]);
      #(off * 3500 + 300);
      ring_rst_n[0] = 1'b0;
      idle_cycles(2);
      release_ring(0);
      bench_snapshot_drops[0] = value;
      idle_cycles(12);
      expect_read(0, SNAPSHOT_DROPS, 32'(value),
                  $sformatf("status after ring reset at %0d ps", off * 3500 + 300));

      value = 16'h2000 + 16'(off);
      @(posedge status_req[0]);
      repeat (off) @(posedge ck_core);
      #100;
      core_rst_n[0] = 1'b0;
      repeat (3) @(posedge ck_core);
      release_core(0);
      bench_report_drops[0] = value;
      idle_cycles(12);
      expect_read(0, REPORT_DROPS, 32'(value),
                  $sformatf("status after core reset %0d cycles into a copy", off));
    end
  endtask

  // table write ending just after a core reset
  task automatic test_core_reset_release();
    logic [31:0] drops;
    logic [7:0] bytes [$];
    read(0, WRITE_DROPS, drops);
    for (int late = 0; late <= 1; late++) begin
      written[0] = {};
      @(negedge ck_core);
      core_rst_n[0] = 1'b0;
      idle_cycles(4);
      packet(bytes, 2'b11, 6'd1, 16'h0600 + 16'(late), 32'h7777_0000 + 32'(late));
      fork
        send_bytes(bytes);
        begin
          repeat (late ? 8 : 6) @(negedge ck_ring);
          core_rst_n[0] = 1'b1;
        end
      join
      idle_cycles(20);
      if (late) begin
        check(written[0].size() == 0, "table write ending as the core leaves reset is dropped");
      end else begin
        check(written[0].size() == 1 && written[0][0] === entry(16'h0600, 32'h7777_0000),
              "table write ending two cycles after core reset is taken");
      end
    end
    expect_read(0, WRITE_DROPS, drops + 1, "drop counted for a write during core reset");
  endtask

  logic [18:0] trace [TRACE_DEPTH];
  logic [47:0] expected_writes [WRITES_DEPTH];

  // trace from the model: every cycle of the east output
  task automatic run_trace();
    int cycles;
    int mismatches;
    int node;
    logic [42:0] word;
    cycles = 0;
    mismatches = 0;
    for (int k = 0; k < TRACE_DEPTH; k++) begin
      if (trace[k][18]) begin
        cycles = k + 1;
      end
    end
    for (int i = 0; i < COUNT; i++) begin
      written[i] = {};
    end

    for (int k = 0; k < cycles; k++) begin
      @(negedge ck_ring);
      in_frame = trace[k][17];
      in_data  = trace[k][16:9];
      @(posedge ck_ring);
      #1;
      if (chain_frame[COUNT] !== trace[k][8] ||
          (trace[k][8] && chain_data[COUNT] !== trace[k][7:0])) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("trace cycle %0d: out %b %h, model %b %h", k, chain_frame[COUNT],
                   chain_data[COUNT], trace[k][8], trace[k][7:0]);
        end
      end
    end
    check(cycles > 1000, $sformatf("trace of %0d cycles loaded", cycles));
    check(mismatches == 0, $sformatf("trace: %0d cycles differ from the model", mismatches));

    for (int k = 0; k < WRITES_DEPTH; k++) begin
      if (expected_writes[k][47:44] != 4'hF) begin
        node = int'(expected_writes[k][47:44]);
        word = {expected_writes[k][42:32], expected_writes[k][31:0]};
        if (written[node].size() == 0) begin
          check(1'b0, $sformatf("trace: instance %0d missed table write %h", node, word));
        end else begin
          check(written[node][0] === word,
                $sformatf("trace: instance %0d wrote %h, model %h", node,
                          written[node][0], word));
          void'(written[node].pop_front());
        end
      end
    end
    for (int i = 0; i < COUNT; i++) begin
      check(written[i].size() == 0,
            $sformatf("trace: instance %0d made %0d table writes the model did not",
                      i, written[i].size()));
    end
  endtask

  initial begin
    ring_rst_n = '0;
    core_rst_n = '0;
    bench_active = '0;
    for (int i = 0; i < COUNT; i++) begin
      bench_snapshot_drops[i] = 16'h5A00 + 16'(i);
      bench_report_drops[i]   = 16'hC300 + 16'(i);
    end
    for (int k = 0; k < TRACE_DEPTH; k++) begin
      trace[k] = '0;
    end
    for (int k = 0; k < WRITES_DEPTH; k++) begin
      expected_writes[k] = '1;
    end
    $readmemh("tests/cases/ring/trace.hex", trace);
    $readmemh("tests/cases/ring/table_writes.hex", expected_writes);

    #100000;
    @(negedge ck_core);
    core_rst_n = '1;
    #200000;
    @(negedge ck_ring);
    ring_rst_n = '1;
    run_trace();
    test_reset_in_frame();
    test_refused();
    test_in_flight();
    test_ring_reset_after_request();
    test_core_reset_in_handshake();
    test_status_resets();
    test_core_reset_release();
    check(long_pulses == 0, "table_write pulses last one cycle");
    check(early_requests == 0, $sformatf("%0d requests rose with acknowledge high", early_requests));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
