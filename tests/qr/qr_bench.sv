module qr_bench #(
  parameter int BANDS = bethel_pkg::ROTATORS
);
  import bethel_pkg::*;

  localparam int ENTRIES = 36;
  localparam int MAX_BEAMS = 64;
  localparam int TIMEOUT = 20000;
  localparam int SESSION_TAIL = 1500;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic active = 1'b0;
  logic start = 1'b0;
  logic [3:0] forget = 4'd8;
  logic beam_valid = 1'b0;
  logic [2:0] beam_tag = 3'd0;
  logic [8*2*BEAM_BITS-1:0] beam_data = '0;
  logic publish_write;
  logic [5:0] publish_addr;
  logic [63:0] publish_data;
  logic publish_done;
  logic busy;
  logic copy_tick;

  bethel_qr_update #(
    .BANDS (BANDS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .active        (active),
    .start         (start),
    .copy_tick     (copy_tick),
    .forget        (forget),
    .beam_valid    (beam_valid),
    .beam_tag      (beam_tag),
    .beam_data     (beam_data),
    .publish_write (publish_write),
    .publish_addr  (publish_addr),
    .publish_data  (publish_data),
    .publish_done  (publish_done),
    .busy          (busy)
  );

  always #3472 clk = ~clk;

  // monitors
  int timer = 0;

  // core control's copy tick, at count 640 of every period on the cases' timer, which is one ahead
  // of the bench's, and none after the session's tail
  int tick_limit = 0;
  assign copy_tick = active && ((timer + 1) % 1024 == COPY_AT) && (timer + 1 <= tick_limit);

  int passed = 0;
  int failed = 0;

  task automatic miss(string text);
    failed++;
    if (failed <= 20) begin
      $display("%s", text);
    end
  endtask

  // expectations of the running session
  localparam int DEPTH = 64;

  logic [63:0] expect_write [ENTRIES][DEPTH];
  logic [63:0] expect_publish [ENTRIES][DEPTH];
  int write_head [ENTRIES];
  int write_tail [ENTRIES];
  int publish_head [ENTRIES];
  int publish_tail [ENTRIES];
  logic [63:0] expect_final [ENTRIES];
  int expect_done = 0;
  int beam_count = 0;
  int beam_cycle [MAX_BEAMS];
  logic [2:0] beam_tags [MAX_BEAMS];
  logic [8*2*BEAM_BITS-1:0] beam_words [MAX_BEAMS];

  int done_seen = 0;
  int publish_run = 0;
  int last_publish_timer = 0;
  int window_misses = 0;
  int check_window = 1;

  // latencies
  int accept_queue [$];
  int accept_at = 0;
  int fold_cycles = 0;
  int hold_cycles = 0;
  int row_start = -1;
  int row_step = 0;
  int clear_pending = 0;

  always @(posedge clk) begin
    if (dut.accept) begin
      accept_queue.push_back(timer);
      accept_at = timer;
    end
    if (dut.g_band[0].u_band.fold_end) begin
      hold_cycles = (timer + 1 - accept_at > hold_cycles) ? timer + 1 - accept_at : hold_cycles;
    end
    if (dut.g_band[0].u_band.issue && !dut.g_band[0].u_band.issue_givens && dut.g_band[0].u_band.issue_slot == 3'd0) begin
      if (dut.g_band[0].u_band.issue_row != 3'd0 && timer - row_start > row_step) begin
        row_step = timer - row_start;
      end
      row_start = timer;
    end
    if (dut.u_factor.sram_enable && dut.u_factor.sram_write && dut.u_factor.sram_address == 6'd35) begin
      if (clear_pending) begin
        clear_pending = 0;
      end else if (accept_queue.size() == 0) begin
        miss("last write of a fold that was not accepted");
      end else begin
        automatic int cycles = timer - accept_queue.pop_front();
        fold_cycles = (cycles > fold_cycles) ? cycles : fold_cycles;
      end
    end
  end

  always @(posedge clk) begin
    timer <= timer + 1;
    if (dut.u_factor.sram_enable && dut.u_factor.sram_write) begin
      automatic int address = int'(dut.u_factor.sram_address);
      automatic logic [63:0] word = dut.u_factor.sram_write_data;
      if (address >= ENTRIES) begin
        miss($sformatf("write to address %0d", address));
      end else if (write_head[address] == write_tail[address]) begin
        miss($sformatf("unexpected write %016h to address %0d at %0d", word, address, timer));
      end else begin
        automatic logic [63:0] wanted = expect_write[address][write_head[address] % DEPTH];
        write_head[address]++;
        if (word == wanted) begin
          passed++;
        end else begin
          miss($sformatf("write to address %0d at %0d: %016h, expected %016h", address, timer, word, wanted));
        end
      end
    end
    if (publish_write) begin
      automatic int address = int'(publish_addr);
      automatic int count = timer % 1024;
      publish_run++;
      last_publish_timer = timer;
      if (check_window != 0 && count > 127 && count < 512) begin
        window_misses++;
        if (window_misses == 1) begin
          miss($sformatf("publication write at timer count %0d, outside 512 to 127", count));
        end
      end
      if (address >= ENTRIES || publish_head[address] == publish_tail[address]) begin
        miss($sformatf("unexpected publication write %016h to address %0d", publish_data, address));
      end else begin
        automatic logic [63:0] wanted = expect_publish[address][publish_head[address] % DEPTH];
        publish_head[address]++;
        if (publish_data == wanted) begin
          passed++;
        end else begin
          miss($sformatf("publication to address %0d: %016h, expected %016h", address, publish_data, wanted));
        end
      end
    end
    if (publish_done) begin
      done_seen++;
      if (publish_run != ENTRIES) begin
        miss($sformatf("publish_done after %0d publication writes", publish_run));
      end
      publish_run = 0;
    end
  end

  // session
  task automatic run_session(int k);
    int next_beam;
    int waited;
    repeat (4) @(posedge clk);
    forget <= 4'(k);
    active <= 1'b1;
    start <= 1'b1;
    timer <= 0;
    clear_pending = 1;
    @(posedge clk);
    start <= 1'b0;
    next_beam = 0;
    waited = 0;
    done_seen = 0;
    // a session runs past the copy tick that follows its last fold
    tick_limit = beam_cycle[beam_count-1] + SESSION_TAIL;
    while ((next_beam < beam_count || busy || timer < beam_cycle[beam_count-1] + SESSION_TAIL)
           && waited < TIMEOUT + beam_cycle[beam_count-1]) begin
      beam_valid <= 1'b0;
      if (next_beam < beam_count && timer + 1 == beam_cycle[next_beam]) begin
        beam_valid <= 1'b1;
        beam_tag <= beam_tags[next_beam];
        beam_data <= beam_words[next_beam];
        next_beam++;
      end
      @(posedge clk);
      waited++;
    end
    beam_valid <= 1'b0;
    repeat (4) @(posedge clk);
    if (busy) begin
      miss("busy still set after the last fold");
    end
    for (int a = 0; a < ENTRIES; a++) begin
      logic [63:0] word;
      word = dut.u_factor.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
      if (write_head[a] != write_tail[a]) begin
        miss($sformatf("%0d writes missing at address %0d", write_tail[a] - write_head[a], a));
      end
      if (publish_head[a] != publish_tail[a]) begin
        miss($sformatf("%0d publication writes missing at address %0d", publish_tail[a] - publish_head[a], a));
      end
      if (word == expect_final[a]) begin
        passed++;
      end else begin
        miss($sformatf("factor word %0d is %016h, expected %016h", a, word, expect_final[a]));
      end
    end
    if (done_seen == expect_done) begin
      passed++;
    end else begin
      miss($sformatf("%0d publish_done pulses, expected %0d", done_seen, expect_done));
    end
    $display("session k=%0d: %0d beams, %0d publications, last publication write at timer %0d",
             k, beam_count, done_seen, last_publish_timer);
    active <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  string path;

  initial begin
    int handle;
    string line;
    string kind;
    int k;
    int fields;
    logic parsed;
    if (!$value$plusargs("cases=%s", path)) begin
      path = $sformatf("tests/cases/qr/folds_r%0d.txt", BANDS);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    // the reset must see a falling edge
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    k = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 1) == "//") begin
        continue;
      end
      kind = line.substr(0, 0);
      if (kind == "S") begin
        fields = $sscanf(line, "S %d %d", k, check_window);
        parsed = (fields == 2);
        beam_count = 0;
        expect_done = 0;
      end else if (kind == "B") begin
        int cycle;
        int tag;
        logic [39:0] word [8];
        fields = $sscanf(line, "B %d %d %h %h %h %h %h %h %h %h", cycle, tag,
                         word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7]);
        parsed = (fields == 10);
        beam_cycle[beam_count] = cycle;
        beam_tags[beam_count] = 3'(tag);
        for (int b = 0; b < 8; b++) begin
          beam_words[beam_count][b*40 +: 40] = word[b];
        end
        beam_count++;
      end else if (kind == "W" || kind == "P" || kind == "F") begin
        int address;
        logic [63:0] word;
        fields = $sscanf(line.substr(2, line.len() - 1), "%d %h", address, word);
        parsed = (fields == 2);
        if (address < 0 || address >= ENTRIES) begin
          parsed = 1'b0;
        end else if (kind == "W") begin
          expect_write[address][write_tail[address] % DEPTH] = word;
          write_tail[address]++;
        end else if (kind == "P") begin
          expect_publish[address][publish_tail[address] % DEPTH] = word;
          publish_tail[address]++;
        end else begin
          expect_final[address] = word;
        end
      end else if (kind == "D") begin
        fields = $sscanf(line, "D %d", expect_done);
        parsed = (fields == 1);
      end else if (kind == "E") begin
        parsed = 1'b1;
        run_session(k);
      end else begin
        parsed = 1'b0;
      end
      if (!parsed) begin
        $display("unparsed line in %s: %s", path, line);
        failed++;
      end
    end
    $fclose(handle);
    $display("FIGURE qr_row_step_cycles %0d", row_step);
    $display("FIGURE qr_fold_cycles %0d", fold_cycles);
    $display("FIGURE qr_band0_hold_cycles %0d", hold_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
