`timescale 1ns / 1ps

module chain_tb;

  localparam int INSTANCES = 4;

  localparam logic [1:0] OP_NOP   = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  localparam logic [15:0] REG_WEIGHTS = 16'h0003;
  localparam logic [15:0] REG_INDICES = 16'h0004;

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

  initial begin
    ck_ring = 1'b0;
    #7.91;
    forever begin
      #20.0;
      ck_ring = ~ck_ring;
    end
  end

  // four instances abutted west to east
  logic        rst_core_n;
  logic        rst_ring_n;
  logic [95:0] strm_data [INSTANCES + 1];
  logic        strm_valid [INSTANCES + 1];
  logic        strm_sop [INSTANCES + 1];
  logic [7:0]  ring_data [INSTANCES + 1];
  logic        ring_frame [INSTANCES + 1];
  logic [63:0] rpt_data [INSTANCES];
  logic        rpt_valid [INSTANCES];
  logic [7:0]  scan_out [INSTANCES];

  for (genvar n = 0; n < INSTANCES; n++) begin : instance_
    bethel_doa dut (
      .ck_core        (ck_core),
      .ck_ring        (ck_ring),
      .rst_core_n     (rst_core_n),
      .rst_ring_n     (rst_ring_n),
      .scan_en        (1'b0),
      .scan_mode      (1'b0),
      .scan_in        (8'h00),
      .scan_out       (scan_out[n]),
      .strm_in_data   (strm_data[n]),
      .strm_in_valid  (strm_valid[n]),
      .strm_in_sop    (strm_sop[n]),
      .strm_out_data  (strm_data[n + 1]),
      .strm_out_valid (strm_valid[n + 1]),
      .strm_out_sop   (strm_sop[n + 1]),
      .ring_in_data   (ring_data[n]),
      .ring_in_frame  (ring_frame[n]),
      .ring_out_data  (ring_data[n + 1]),
      .ring_out_frame (ring_frame[n + 1]),
      .rpt_data       (rpt_data[n]),
      .rpt_valid      (rpt_valid[n]),
      .rpt_ready      (1'b1)
    );
  end

  int errors;
  int checks;
  int unsigned cycle;
  int unsigned ring_cycle;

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

  // stream: every instance repeats its input two cycles later; the latency is measured on each sop
  logic [97:0] history [INSTANCES + 1][4];
  int          sop_in [INSTANCES + 1];
  int          latency [INSTANCES];
  int          stream_state;
  bit          stream_on;

  initial begin
    cycle = 0;
    forever begin
      @(posedge ck_core);
      cycle++;
    end
  end

  initial begin
    strm_data[0] = '0;
    strm_valid[0] = 1'b0;
    strm_sop[0] = 1'b0;
    stream_state = 5;
    for (int n = 0; n < INSTANCES; n++) begin
      latency[n] = -1;
    end
    for (int n = 0; n <= INSTANCES; n++) begin
      sop_in[n] = -1;
    end
    forever begin
      @(negedge ck_core);

      for (int n = 1; n <= INSTANCES; n++) begin
        if (cycle > 8) begin
          logic [97:0] sent;
          sent = history[n - 1][1];
          checks++;
          if (strm_valid[n] !== sent[97] || strm_sop[n] !== sent[96] || (sent[97] && strm_data[n] !== sent[95:0])) begin
            fail($sformatf("instance %0d stream output differs from its input two cycles before", n - 1));
          end
        end
        // sops are 256 cycles apart, so the last one at the input is the one that left
        if (strm_valid[n] === 1'b1 && strm_sop[n] === 1'b1 && sop_in[n - 1] >= 0) begin
          latency[n - 1] = cycle - sop_in[n - 1];
          sop_in[n] = cycle;
        end
      end

      // eight beats every 256 cycles, spaced by 32
      if (stream_on && cycle % 32 == 5) begin
        stream_state = stream_state * 1103515245 + 12345;
        strm_valid[0] = 1'b1;
        strm_sop[0] = (cycle % 256 == 5);
        strm_data[0] = {stream_state, ~stream_state, stream_state ^ 32'h5a5a5a5a};
        if (strm_sop[0]) begin
          sop_in[0] = cycle;
        end
      end else begin
        strm_valid[0] = 1'b0;
        strm_sop[0] = 1'b0;
      end
      for (int n = 0; n <= INSTANCES; n++) begin
        history[n][3] = history[n][2];
        history[n][2] = history[n][1];
        history[n][1] = history[n][0];
        history[n][0] = {strm_valid[n], strm_sop[n], strm_data[n]};
      end
    end
  end

  // ring: packets enter instance 0, the east end of instance 3 is compared byte by byte
  typedef struct {
    logic       frame;
    logic [7:0] data;
    logic [7:0] expect_data;
    logic [7:0] expect_mask;
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  ring_byte_t ring_sent [$];
  logic [7:0] ring_returned [$];

  initial begin
    ring_cycle = 0;
    ring_frame[0] = 1'b0;
    ring_data[0] = 8'h00;
    forever begin
      ring_byte_t next;
      ring_byte_t sent;
      @(negedge ck_ring);
      ring_cycle++;

      // the chain delays the ring by two cycles per instance
      if (ring_sent.size() == 2 * INSTANCES) begin
        sent = ring_sent.pop_front();
        if (rst_ring_n && ring_cycle > 12) begin
          checks++;
          if (ring_frame[INSTANCES] !== sent.frame) begin
            fail($sformatf("chain ring frame %b, expected %b", ring_frame[INSTANCES], sent.frame));
          end else if (sent.frame && ((ring_data[INSTANCES] ^ sent.expect_data) & sent.expect_mask) != 8'h00) begin
            fail($sformatf("chain ring byte %h, expected %h", ring_data[INSTANCES], sent.expect_data));
          end
          if (sent.frame) begin
            ring_returned.push_back(ring_data[INSTANCES]);
          end
        end
      end

      if (ring_queue.size() > 0) begin
        next = ring_queue.pop_front();
      end else begin
        next = '{frame: 1'b0, data: 8'h00, expect_data: 8'h00, expect_mask: 8'h00};
      end
      ring_frame[0] = next.frame;
      ring_data[0] = next.data;
      ring_sent.push_back(next);
    end
  end

  // hop as it leaves the chain, and the instance that executes the packet (-1: none, 4: every one)
  function automatic logic [5:0] hop_out(input logic [5:0] hop);
    if (hop == 6'd0 || hop == 6'd63) begin
      return hop;
    end
    return (hop > INSTANCES) ? hop - INSTANCES : 6'd0;
  endfunction

  task automatic send(input logic [1:0] op, input logic [5:0] hop, input logic [15:0] address,
                      input logic [31:0] data, input bit read_known, input logic [31:0] read_value);
    logic [7:0] bytes [7];
    bytes = '{{op, hop}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 7; i++) begin
      ring_byte_t item;
      item.frame = 1'b1;
      item.data = bytes[i];
      item.expect_data = (i == 0) ? {op, hop_out(hop)} : bytes[i];
      item.expect_mask = 8'hff;
      if (op == OP_READ && i >= 3 && (hop == 6'd63 || (hop >= 6'd1 && hop <= INSTANCES))) begin
        item.expect_data = read_value[8 * (6 - i) +: 8];
        item.expect_mask = read_known ? 8'hff : 8'h00;
      end
      ring_queue.push_back(item);
    end
    ring_queue.push_back('{frame: 1'b0, data: 8'h00, expect_data: 8'h00, expect_mask: 8'h00});
  endtask

  task automatic drain();
    while (ring_queue.size() > 0 || ring_sent.size() > 2 * INSTANCES) begin
      @(negedge ck_ring);
    end
    repeat (2 * INSTANCES + 4) @(negedge ck_ring);
  endtask

  task automatic read_each(input logic [31:0] expected [INSTANCES], input string what);
    for (int n = 0; n < INSTANCES; n++) begin
      send(OP_READ, 6'(n + 1), REG_WEIGHTS, 32'hdeadbeef, 1'b1, expected[n]);
    end
    send(OP_READ, 6'd63, REG_WEIGHTS, 32'hdeadbeef, 1'b1, expected[INSTANCES - 1]);
    drain();
    if (errors > 0) begin
      $display("after %s", what);
    end
  endtask

  task automatic test_chain();
    logic [31:0] values [INSTANCES];

    // reset values everywhere
    for (int n = 0; n < INSTANCES; n++) begin
      values[n] = 32'h80008000;
    end
    read_each(values, "reset");

    // addressed writes, sent to the far instances first
    for (int n = INSTANCES - 1; n >= 0; n--) begin
      values[n] = {16'h1000 * (n + 1), 16'h0100 * (n + 1) + 16'h0011};
      send(OP_WRITE, 6'(n + 1), REG_WEIGHTS, values[n], 1'b0, 32'd0);
    end
    read_each(values, "writes at hops 4, 3, 2, 1");

    // hops beyond the chain and hop 0 reach no instance
    send(OP_WRITE, 6'd5, REG_WEIGHTS, 32'h05050505, 1'b0, 32'd0);
    send(OP_WRITE, 6'd62, REG_WEIGHTS, 32'h62626262, 1'b0, 32'd0);
    send(OP_WRITE, 6'd0, REG_WEIGHTS, 32'h00000000, 1'b0, 32'd0);
    send(OP_NOP, 6'd1, REG_WEIGHTS, 32'h77777777, 1'b0, 32'd0);
    send(OP_READ, 6'd0, REG_WEIGHTS, 32'h12345678, 1'b0, 32'd0);
    read_each(values, "writes at hops 5, 62 and 0");

    // a broadcast write reaches every instance
    for (int n = 0; n < INSTANCES; n++) begin
      values[n] = 32'h63636363;
    end
    send(OP_WRITE, 6'd63, REG_WEIGHTS, 32'h63636363, 1'b0, 32'd0);
    read_each(values, "broadcast write");

    // a write to one instance after the broadcast leaves the others alone
    values[1] = 32'h22224444;
    send(OP_WRITE, 6'd2, REG_WEIGHTS, values[1], 1'b0, 32'd0);
    values[3] = 32'h66668888;
    send(OP_WRITE, 6'd4, REG_WEIGHTS, values[3], 1'b0, 32'd0);
    read_each(values, "writes at hops 2 and 4");
  endtask

  initial begin
    repeat (200000) @(posedge ck_core);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    checks = 0;
    stream_on = 1'b0;
    // start from a falling edge, so that every asynchronous reset acts, also behind closed clock gates
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    @(negedge ck_ring);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(negedge ck_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(negedge ck_ring);
    stream_on = 1'b1;

    test_chain();

    // stream latency of every instance, identical and within the specification's limit of 3
    while (cycle < 4096) begin
      @(negedge ck_core);
    end
    for (int n = 0; n < INSTANCES; n++) begin
      $display("FIGURE stream_latency %0d", latency[n]);
      check(latency[n] == latency[0], $sformatf("instance %0d stream latency %0d, instance 0 %0d", n, latency[n],
                                               latency[0]));
      check(latency[n] >= 1 && latency[n] <= 3, $sformatf("instance %0d stream latency %0d", n, latency[n]));
    end
    check(ring_returned.size() > 100, "chain: ring returned too few bytes");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
