module bethel_table_receiver
  import bethel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_req,
  input  logic [TABLE_ADDR_BITS-1:0] table_req_addr,
  input  logic [31:0] table_req_data,
  output logic        table_ack,
  output logic        table_write,
  output logic [TABLE_ADDR_BITS-1:0] table_addr,
  output logic [31:0] table_data
);

  logic request;
  logic capture;

  bethel_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (table_req),
    .q     (request)
  );

  // the acknowledge follows the synchronized request, so a request that is already high
  // after a core reset is taken as a new transfer
  assign capture = request & ~table_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ack   <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_ack   <= request;
      table_write <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      table_addr <= table_req_addr;
      table_data <= table_req_data;
    end
  end

endmodule
