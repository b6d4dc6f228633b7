module bethel_report
  import bethel_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  report_tick,
  input  logic                  fit_done,
  input  logic [ANGLE_BITS-1:0] angle0,
  input  logic [ANGLE_BITS-1:0] angle1,
  input  logic [3:0]            flags,
  output logic [63:0]           rpt_data,
  output logic                  rpt_valid,
  input  logic                  rpt_ready,
  output logic [15:0]           drops
);

  logic       fit_seen;
  logic [7:0] sequence_count;
  logic       produce;

  assign produce = report_tick & (fit_seen | fit_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_seen <= 1'b0;
    end else if (report_tick) begin
      fit_seen <= 1'b0;
    end else if (fit_done) begin
      fit_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= 8'd0;
    end else if (produce) begin
      sequence_count <= sequence_count + 8'd1;
    end
  end

  // a report that meets a waiting one is dropped, even when the waiting one is taken in that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else if (produce & ~rpt_valid) begin
      rpt_valid <= 1'b1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_data <= 64'd0;
    end else if (produce & ~rpt_valid) begin
      rpt_data <= {16'd0, 4'd0, flags, sequence_count, angle1, angle0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 16'd0;
    end else if (produce & rpt_valid) begin
      drops <= drops + 16'd1;
    end
  end

endmodule
