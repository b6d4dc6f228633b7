`timescale 1ns / 1ps

module tb_fit;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        active;
  logic        start;
  logic        fit_start;
  logic [15:0] weight0;
  logic [15:0] weight1;
  logic [6:0]  index0;
  logic [6:0]  index1;
  logic        publish_write;
  logic [5:0]  publish_addr;
  logic [63:0] publish_data;
  logic        publish_done;
  logic        table_write;
  logic [10:0] table_addr;
  logic [31:0] table_data;
  logic        fit_done;
  logic [15:0] angle0;
  logic [15:0] angle1;
  logic [3:0]  flags;
  logic        busy;

  always #3.472 clk = !clk;

  bethel_fit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .active        (active),
    .start         (start),
    .fit_start     (fit_start),
    .weight0       (weight0),
    .weight1       (weight1),
    .index0        (index0),
    .index1        (index1),
    .publish_write (publish_write),
    .publish_addr  (publish_addr),
    .publish_data  (publish_data),
    .publish_done  (publish_done),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .fit_done      (fit_done),
    .angle0        (angle0),
    .angle1        (angle1),
    .flags         (flags),
    .busy          (busy)
  );

  int timer;
  int errors;
  int checks;
  int fit_cycles;
  int seed_cycles;
  int done_count;
  int busy_gaps;

  // fit_done must be a single-cycle pulse, and busy must cover the fit
  always @(posedge clk) begin
    if (fit_done) begin
      done_count++;
    end
  end

  task automatic tick();
    @(posedge clk);
    #1;
    timer++;
  endtask

  task automatic miss(input string what);
    errors++;
    $display("MISMATCH t=%0d %s", timer, what);
  endtask

  task automatic run_to(input int phase);
    while ((timer % 1024) != phase) begin
      tick();
    end
  endtask

  int     file;
  string  path;
  string  line;
  string  kind;
  int     fields;
  int     a;
  int     b;
  int     c;
  int     d;
  longint data;

  initial begin
    rst_n         = 1'b0;
    active        = 1'b0;
    start         = 1'b0;
    fit_start     = 1'b0;
    weight0       = '0;
    weight1       = '0;
    index0        = '0;
    index1        = '0;
    publish_write = 1'b0;
    publish_addr  = '0;
    publish_data  = '0;
    publish_done  = 1'b0;
    table_write   = 1'b0;
    table_addr    = '0;
    table_data    = '0;
    timer         = 0;
    errors        = 0;
    checks        = 0;
    fit_cycles    = -1;
    seed_cycles   = -1;
    done_count    = 0;
    busy_gaps     = 0;

    if (!$value$plusargs("case=%s", path)) begin
      $display("RESULT FAIL no +case=");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("RESULT FAIL cannot open %s", path);
      $finish;
    end

    repeat (3) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      kind = line.substr(0, 0);
      case (kind)
        "T": begin
          fields = $sscanf(line, "T %h %h", a, data);
          table_write = 1'b1;
          table_addr  = 11'(a);
          table_data  = 32'(data);
          tick();
          table_write = 1'b0;
          // the receiver keeps address and data until its next transfer
          repeat (3) tick();
          table_addr = 'x;
          table_data = 'x;
        end
        "S": begin
          fields  = $sscanf(line, "S %h %h %h %h", a, b, c, d);
          // a new run starts from idle, as after a disable
          if (active) begin
            active = 1'b0;
            repeat (20) tick();
          end
          index0  = 7'(a);
          index1  = 7'(b);
          weight0 = 16'(c);
          weight1 = 16'(d);
          active  = 1'b1;
          start   = 1'b1;
          timer   = 0;
          @(posedge clk);
          #1;
          start = 1'b0;
          timer = 1;
          while (busy && timer < 400) begin
            tick();
          end
          seed_cycles = timer;
          checks++;
          if (timer >= 128) begin
            miss($sformatf("seeding still busy at timer %0d", timer));
          end
          repeat (3) tick();
          checks++;
          if (dut.core_enable) begin
            miss("core clock gate open after seeding");
          end
        end
        "P": begin
          fields = $sscanf(line, "P %h %h", a, data);
          if ((timer % 1024) < 512) begin
            run_to(512);
          end
          publish_write = 1'b1;
          publish_addr  = 6'(a);
          publish_data  = 64'(data);
          tick();
          publish_write = 1'b0;
          publish_addr  = 'x;
          publish_data  = 'x;
        end
        "D": begin
          publish_done = 1'b1;
          tick();
          publish_done = 1'b0;
        end
        "F": begin
          run_to(128);
          done_count = 0;
          fit_start  = 1'b1;
          tick();
          fit_start = 1'b0;
          c = 1;
          while (!fit_done && c < 1000) begin
            if (!busy) begin
              busy_gaps++;
            end
            tick();
            c++;
          end
          checks++;
          if (!fit_done) begin
            miss("no fit_done");
          end
          if (fit_cycles >= 0 && c != fit_cycles) begin
            miss($sformatf("fit took %0d cycles, earlier %0d", c, fit_cycles));
          end
          fit_cycles = c;
          if (c > 760) begin
            miss($sformatf("fit took %0d cycles", c));
          end
          if (busy_gaps != 0) begin
            miss("busy low during the fit");
          end
          repeat (8) tick();
          if (done_count != 1) begin
            miss($sformatf("fit_done high for %0d cycles", done_count));
          end
          if (dut.core_enable) begin
            miss("core clock gate open after the fit");
          end
        end
        "E": begin
          fields = $sscanf(line, "E %h %h %h", a, b, c);
          checks++;
          if (angle0 != 16'(a) || angle1 != 16'(b) || flags != 4'(c)) begin
            miss($sformatf("angles %04h %04h flags %h, expected %04h %04h %h",
                           angle0, angle1, flags, a, b, c));
          end
        end
        "U": begin
          fields = $sscanf(line, "U %d %d %h %h", a, b, c, d);
          checks++;
          if (dut.u_re[2*a+b] != 16'(c) || dut.u_im[2*a+b] != 16'(d)) begin
            miss($sformatf("u[%0d][%0d] = %04h %04h, expected %04h %04h",
                           a, b, dut.u_re[2*a+b], dut.u_im[2*a+b], c, d));
          end
        end
        "K": begin
          fields = $sscanf(line, "K %h %h", a, b);
          checks++;
          if (dut.track0 != 7'(a) || dut.track1 != 7'(b)) begin
            miss($sformatf("indices %0d %0d, expected %0d %0d", dut.track0, dut.track1, a, b));
          end
        end
        default: begin
          miss($sformatf("unparsed line: %s", line));
        end
      endcase
    end
    $fclose(file);

    // outputs hold after the last fit, and both gates close when the instance goes idle
    repeat (50) tick();
    if (fit_done) begin
      miss("fit_done high while idle");
    end
    active = 1'b0;
    repeat (3) tick();
    checks++;
    if (dut.core_enable || dut.factor_enable) begin
      miss("clock gate open while idle");
    end

    $display("FIGURE fit_cycles %0d", fit_cycles);
    $display("FIGURE seed_cycles %0d", seed_cycles);
    if (errors == 0 && checks > 0) begin
      $display("RESULT PASS %s (%0d checks)", path, checks);
    end else begin
      $display("RESULT FAIL %s (%0d errors, %0d checks)", path, errors, checks);
    end
    $finish;
  end

endmodule
