module rotator_bench;
  import bethel_pkg::*;

  localparam int PASS_CYCLES = 20;
  localparam int MAX_SLOTS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_vectoring = 1'b0;
  logic [LANE_BITS-1:0] in_xa = '0;
  logic [LANE_BITS-1:0] in_ya = '0;
  logic [LANE_BITS-1:0] in_xb = '0;
  logic [LANE_BITS-1:0] in_yb = '0;
  logic out_valid;
  logic [LANE_BITS-1:0] out_xa;
  logic [LANE_BITS-1:0] out_ya;
  logic [LANE_BITS-1:0] out_xb;
  logic [LANE_BITS-1:0] out_yb;
  logic busy;

  bethel_rotator dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_vectoring (in_vectoring),
    .in_xa        (in_xa),
    .in_ya        (in_ya),
    .in_xb        (in_xb),
    .in_yb        (in_yb),
    .out_valid    (out_valid),
    .out_xa       (out_xa),
    .out_ya       (out_ya),
    .out_xb       (out_xb),
    .out_yb       (out_yb),
    .busy         (busy)
  );

  always #3472 clk = ~clk;

  // case file
  int gap [MAX_SLOTS];
  logic vectoring [MAX_SLOTS];
  logic [LANE_BITS-1:0] lanes [MAX_SLOTS][8];
  int slot_count = 0;

  task automatic load_cases(string path);
    int handle;
    string line;
    int fields;
    int g;
    int v;
    logic [LANE_BITS-1:0] l [8];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h", g, v, l[0], l[1], l[2], l[3], l[4], l[5], l[6], l[7]);
      if (fields != 10) begin
        $display("unparsed line in %s: %s", path, line);
        $display("0 passed, 1 failed");
        $fatal(1);
      end
      gap[slot_count] = g;
      vectoring[slot_count] = v[0];
      for (int i = 0; i < 8; i++) begin
        lanes[slot_count][i] = l[i];
      end
      slot_count++;
    end
    $fclose(handle);
  endtask

  // checker
  int cycle = 0;
  int issued_at [MAX_SLOTS];
  int outputs = 0;
  int passed = 0;
  int failed = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      automatic int latency = cycle - issued_at[outputs];
      automatic logic ok;
      ok = (out_xa == lanes[outputs][4]) && (out_ya == lanes[outputs][5])
        && (out_xb == lanes[outputs][6]) && (out_yb == lanes[outputs][7]);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (ok) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("slot %0d: got %h %h %h %h expected %h %h %h %h", outputs,
                   out_xa, out_ya, out_xb, out_yb,
                   lanes[outputs][4], lanes[outputs][5], lanes[outputs][6], lanes[outputs][7]);
        end
      end
      outputs++;
    end
  end

  string path;

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/rotator/slots.hex";
    end
    load_cases(path);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // drive slots; the input is taken at the edge that ends the cycle it is presented in
    for (int s = 0; s < slot_count; s++) begin
      for (int g = 0; g < gap[s]; g++) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
      in_valid <= 1'b1;
      in_vectoring <= vectoring[s];
      in_xa <= lanes[s][0];
      in_ya <= lanes[s][1];
      in_xb <= lanes[s][2];
      in_yb <= lanes[s][3];
      issued_at[s] = cycle;
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_xa <= '0;
    repeat (PASS_CYCLES + 5) @(posedge clk);

    if (outputs != slot_count) begin
      $display("%0d slots issued, %0d came out", slot_count, outputs);
      failed += slot_count - outputs;
    end
    if (busy) begin
      $display("busy still set after the last slot");
      failed++;
    end
    if (latency_min != PASS_CYCLES || latency_max != PASS_CYCLES) begin
      $display("pass latency %0d to %0d cycles, expected %0d", latency_min, latency_max, PASS_CYCLES);
      failed++;
    end
    $display("FIGURE rotator_pass_cycles %0d", latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
