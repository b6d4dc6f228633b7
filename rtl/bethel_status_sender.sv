module bethel_status_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] status_data,
  output logic        status_req,
  output logic [31:0] status_req_data,
  input  logic        status_ack
);

  logic       acknowledge;
  logic [4:0] settle;
  logic       launch;

  bethel_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (acknowledge)
  );

  // after a core reset the ring may still acknowledge a request raised before it, up to
  // three ck_ring cycles later, so the first copy waits 31 cycles (215 ns at 144 MHz)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 5'd0;
    end else if (settle != 5'd31) begin
      settle <= settle + 5'd1;
    end
  end

  assign launch = (settle == 5'd31) & ~status_req & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (launch) begin
      status_req <= 1'b1;
    end else if (acknowledge) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      status_req_data <= status_data;
    end
  end

endmodule
