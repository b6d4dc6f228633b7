module front_tb
  import bethel_pkg::*;
;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  cycle = 32'd0;

  logic [95:0]  strm_in_data = '0;
  logic         strm_in_valid = 1'b0;
  logic         strm_in_sop = 1'b0;
  logic [95:0]  strm_out_data;
  logic         strm_out_valid;
  logic         strm_out_sop;
  logic [95:0]  beat_data;
  logic         beat_valid;
  logic         beat_sop;

  logic         cfg_enable = 1'b0;
  logic [3:0]   cfg_shift = 4'd0;
  logic         table_write = 1'b0;
  logic [10:0]  table_addr = '0;
  logic [31:0]  table_data = '0;
  logic         qr_busy = 1'b0;
  logic         fit_busy = 1'b0;
  logic         fit_done = 1'b0;
  logic [15:0]  fit_angle0 = '0;
  logic [15:0]  fit_angle1 = '0;
  logic [3:0]   fit_flags = '0;
  logic         rpt_ready = 1'b0;

  logic         active;
  logic         start;
  logic         running;
  logic [9:0]   timer;
  logic         period_parity;
  logic         slot_tick;
  logic         fit_start;
  logic         report_tick;
  logic [3:0]   run_forget;
  logic [3:0]   run_shift;
  logic [15:0]  run_weight0;
  logic [15:0]  run_weight1;
  logic [6:0]   run_index0;
  logic [6:0]   run_index1;
  logic         core_active;
  logic         core_ready;
  logic         buffer_busy;
  logic         mac_busy;
  logic         snapshot_ready;
  logic         buffer_read;
  logic [3:0]   buffer_word;
  logic         buffer_pop;
  logic [47:0]  buffer_data;
  logic [15:0]  snapshot_drops;
  logic         beam_valid;
  logic [2:0]   beam_tag;
  logic [319:0] beam_data;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic [15:0]  report_drops;

  bethel_passthru u_passthru (
    .clk            (clk),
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

  bethel_core_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_enable    (cfg_enable),
    .cfg_forget    (4'd8),
    .cfg_shift     (cfg_shift),
    .cfg_weight0   (16'h8000),
    .cfg_weight1   (16'h8000),
    .cfg_index0    (7'd32),
    .cfg_index1    (7'd96),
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

  bethel_snapshot_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  bethel_beam_mac u_beam_mac (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  bethel_report u_report (
    .clk         (clk),
    .rst_n       (rst_n),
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

  always #5 clk = ~clk;

  // case files: a generated first line, then "cycle kind a b c" per line
  localparam int MAX_LINES = 8192;

  int           stim_count;
  int           stim_cycle [MAX_LINES];
  int           stim_kind  [MAX_LINES];
  logic [319:0] stim_a     [MAX_LINES];
  logic [319:0] stim_b     [MAX_LINES];
  logic [319:0] stim_c     [MAX_LINES];

  int           expect_count;
  int           expect_cycle [MAX_LINES];
  int           expect_kind  [MAX_LINES];
  logic [319:0] expect_a     [MAX_LINES];
  logic [319:0] expect_b     [MAX_LINES];
  logic [319:0] expect_c     [MAX_LINES];
  logic         expect_seen  [MAX_LINES];

  string        case_dir;
  int           errors = 0;
  int           checks = 0;
  int           end_cycle = 0;
  int           stim_next = 0;

  task automatic load(input string path, output int count, ref int cycles [MAX_LINES],
                      ref int kinds [MAX_LINES], ref logic [319:0] a [MAX_LINES],
                      ref logic [319:0] b [MAX_LINES], ref logic [319:0] c [MAX_LINES]);
    int    fd;
    int    got;
    string header;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    got = $fgets(header, fd);
    count = 0;
    while (!$feof(fd)) begin
      got = $fscanf(fd, "%d %d %h %h %h\n", cycles[count], kinds[count], a[count], b[count], c[count]);
      if (got == 5) begin
        count++;
      end else if (got > 0) begin
        $fatal(1, "unparsed line %0d in %s", count + 2, path);
      end
    end
    $fclose(fd);
  endtask

  function automatic void miss(input string what);
    errors++;
    $display("MISS cycle %0d: %s", cycle, what);
  endfunction

  // match an observed event against the next expected one of its kind
  function automatic void observe(input int kind, input logic [319:0] a, input logic [319:0] b);
    for (int i = 0; i < expect_count; i++) begin
      if (expect_kind[i] == kind && !expect_seen[i]) begin
        expect_seen[i] = 1'b1;
        checks++;
        if (expect_cycle[i] != int'(cycle) || expect_a[i] != a || expect_b[i] != b) begin
          miss($sformatf("kind %0d expected at %0d a=%0h b=%0h, got a=%0h b=%0h", kind,
                         expect_cycle[i], expect_a[i], expect_b[i], a, b));
        end
        return;
      end
    end
    miss($sformatf("unexpected event of kind %0d a=%0h b=%0h", kind, a, b));
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=");
    end
    load({case_dir, "/stim.txt"}, stim_count, stim_cycle, stim_kind, stim_a, stim_b, stim_c);
    load({case_dir, "/expect.txt"}, expect_count, expect_cycle, expect_kind, expect_a, expect_b, expect_c);
    for (int i = 0; i < expect_count; i++) begin
      expect_seen[i] = 1'b0;
      if (expect_kind[i] == 0) begin
        end_cycle = expect_cycle[i];
      end
    end
    if (end_cycle == 0) begin
      $fatal(1, "no end line in %s", case_dir);
    end
  end

  logic [95:0] port_data [3];
  logic        port_valid [3];
  logic        port_sop [3];
  logic        last_active = 1'b0;
  logic        last_rpt_valid = 1'b0;
  logic [63:0]  last_rpt_data = '0;
  logic [319:0] last_beam_data = '0;

  always @(posedge clk) begin
    // outputs of the cycle that ends here
    if (cycle >= 8) begin
      if (beam_valid) begin
        observe(1, {317'd0, beam_tag}, beam_data);
      end
      if (active != last_active) begin
        observe(2, {319'd0, active}, '0);
      end
      if (rpt_valid & ~last_rpt_valid) begin
        observe(3, {256'd0, rpt_data}, '0);
      end
      if (~rpt_valid & last_rpt_valid) begin
        observe(4, '0, '0);
      end
      if (rpt_valid & last_rpt_valid & (rpt_data != last_rpt_data)) begin
        miss("rpt_data changed while rpt_valid was high");
      end
      if (~beam_valid & (beam_data != last_beam_data)) begin
        miss("beam_data changed without beam_valid");
      end
      if (strm_out_valid !== port_valid[1] || strm_out_sop !== port_sop[1]
          || (port_valid[1] && strm_out_data !== port_data[1])) begin
        miss("pass-through output differs from the input two cycles earlier");
      end
    end
    last_active    <= active;
    last_rpt_valid <= rpt_valid;
    last_rpt_data  <= rpt_data;
    last_beam_data <= beam_data;
    port_data[1]   <= port_data[0];
    port_valid[1]  <= port_valid[0];
    port_sop[1]    <= port_sop[0];
    port_data[0]   <= strm_in_data;
    port_valid[0]  <= strm_in_valid;
    port_sop[0]    <= strm_in_sop;

    if (int'(cycle) == end_cycle) begin
      for (int i = 0; i < expect_count; i++) begin
        if (expect_kind[i] == 0) begin
          checks++;
          if (snapshot_drops != expect_a[i][15:0] || report_drops != expect_b[i][15:0]) begin
            miss($sformatf("drops %0d/%0d, expected %0d/%0d", snapshot_drops, report_drops,
                           expect_a[i][15:0], expect_b[i][15:0]));
          end
        end else if (!expect_seen[i]) begin
          miss($sformatf("expected event of kind %0d at %0d not seen", expect_kind[i], expect_cycle[i]));
        end
      end
      $display("%s %s: %0d checks, %0d misses", errors == 0 ? "PASS" : "FAIL", case_dir, checks, errors);
      $finish;
    end

    // inputs for the next cycle
    cycle         <= cycle + 1;
    rst_n         <= cycle >= 3;
    strm_in_valid <= 1'b0;
    strm_in_sop   <= 1'b0;
    table_write   <= 1'b0;
    fit_done      <= 1'b0;
    while (stim_next < stim_count && stim_cycle[stim_next] == int'(cycle) + 1) begin
      case (stim_kind[stim_next])
        1: cfg_enable <= stim_a[stim_next][0];
        2: cfg_shift <= stim_a[stim_next][3:0];
        3: begin
          table_write <= 1'b1;
          table_addr  <= stim_a[stim_next][10:0];
          table_data  <= stim_b[stim_next][31:0];
        end
        4: begin
          strm_in_valid <= 1'b1;
          strm_in_sop   <= stim_a[stim_next][0];
          strm_in_data  <= stim_b[stim_next][95:0];
        end
        5: rpt_ready <= stim_a[stim_next][0];
        6: begin
          fit_done   <= 1'b1;
          fit_angle0 <= stim_a[stim_next][15:0];
          fit_angle1 <= stim_b[stim_next][15:0];
          fit_flags  <= stim_c[stim_next][3:0];
        end
        7: qr_busy <= stim_a[stim_next][0];
        default: $fatal(1, "unknown stimulus kind %0d", stim_kind[stim_next]);
      endcase
      stim_next++;
    end
    if (stim_next < stim_count && stim_cycle[stim_next] <= int'(cycle)) begin
      $fatal(1, "stimulus lines out of order at line %0d", stim_next + 2);
    end
  end

endmodule
