module bethel_core_control
  import bethel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_forget,
  input  logic [3:0]  cfg_shift,
  input  logic [15:0] cfg_weight0,
  input  logic [15:0] cfg_weight1,
  input  logic [6:0]  cfg_index0,
  input  logic [6:0]  cfg_index1,
  input  logic        buffer_busy,
  input  logic        mac_busy,
  input  logic        qr_busy,
  input  logic        fit_busy,
  output logic        active,
  output logic        start,
  output logic        running,
  output logic [9:0]  timer,
  output logic        period_parity,
  output logic        slot_tick,
  output logic        fit_start,
  output logic        copy_tick,
  output logic        report_tick,
  output logic [3:0]  run_forget,
  output logic [3:0]  run_shift,
  output logic [15:0] run_weight0,
  output logic [15:0] run_weight1,
  output logic [6:0]  run_index0,
  output logic [6:0]  run_index1,
  output logic        core_active,
  output logic        core_ready
);

  logic       enable;
  logic       launch;
  logic       drained;
  logic       active_next;
  logic       running_next;
  logic [9:0] timer_next;

  bethel_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_enable),
    .q     (enable)
  );

  // state
  assign launch       = ~active & enable;
  assign drained      = ~running & ~buffer_busy & ~mac_busy & ~qr_busy & ~fit_busy;
  assign active_next  = launch | (active & ~drained);
  assign running_next = launch | (running & enable);
  assign timer_next   = launch ? 10'd0 : timer + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      running <= 1'b0;
      start   <= 1'b0;
    end else begin
      active  <= active_next;
      running <= running_next;
      start   <= launch;
    end
  end

  // period timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer         <= 10'd0;
      period_parity <= 1'b0;
    end else if (launch) begin
      timer         <= 10'd0;
      period_parity <= 1'b0;
    end else if (active) begin
      timer         <= timer_next;
      period_parity <= period_parity ^ (timer_next == 10'd0);
    end
  end

  // timer events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tick   <= 1'b0;
      fit_start   <= 1'b0;
      copy_tick   <= 1'b0;
      report_tick <= 1'b0;
    end else begin
      slot_tick   <= running_next & (timer_next[7:0] == 8'd0);
      fit_start   <= running_next & (timer_next == 10'(FIT_START));
      copy_tick   <= running_next & (timer_next == 10'(COPY_AT));
      report_tick <= running_next & (timer_next == 10'(REPORT_AT));
    end
  end

  // configuration copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_forget  <= 4'd8;
      run_shift   <= 4'd0;
      run_weight0 <= 16'h8000;
      run_weight1 <= 16'h8000;
      run_index0  <= 7'd32;
      run_index1  <= 7'd96;
    end else if (launch) begin
      run_forget  <= cfg_forget;
      run_shift   <= cfg_shift;
      run_weight0 <= cfg_weight0;
      run_weight1 <= cfg_weight1;
      run_index0  <= cfg_index0;
      run_index1  <= cfg_index1;
    end
  end

  // ring status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign core_active = active;

endmodule
