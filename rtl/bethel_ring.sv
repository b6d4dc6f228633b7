module bethel_ring
  import bethel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        cfg_enable,
  output logic [3:0]  cfg_forget,
  output logic [3:0]  cfg_shift,
  output logic [15:0] cfg_weight0,
  output logic [15:0] cfg_weight1,
  output logic [6:0]  cfg_index0,
  output logic [6:0]  cfg_index1,

  output logic        table_req,
  output logic [TABLE_ADDR_BITS-1:0] table_req_addr,
  output logic [31:0] table_req_data,
  input  logic        table_ack,

  input  logic        status_req,
  input  logic [31:0] status_req_data,
  output logic        status_ack,

  input  logic        core_active,
  input  logic        core_ready
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_TABLE = 2'b11;

  localparam logic [5:0] HOP_HERE      = 6'd1;
  localparam logic [5:0] HOP_BROADCAST = 6'd63;

  localparam logic [15:0] ADDR_CONTROL        = 16'h0000;
  localparam logic [15:0] ADDR_FORGET         = 16'h0001;
  localparam logic [15:0] ADDR_BEAM_SHIFT     = 16'h0002;
  localparam logic [15:0] ADDR_WEIGHTS        = 16'h0003;
  localparam logic [15:0] ADDR_INDICES        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0008;
  localparam logic [15:0] ADDR_SNAPSHOT_DROPS = 16'h0009;
  localparam logic [15:0] ADDR_REPORT_DROPS   = 16'h000A;
  localparam logic [15:0] ADDR_WRITE_DROPS    = 16'h000B;
  localparam logic [15:0] ADDR_FRAME_ERRORS   = 16'h000C;

  // crossings from the core
  logic active_seen;
  logic ready_seen;
  logic table_ack_seen;
  logic status_req_seen;

  bethel_sync u_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (active_seen)
  );

  bethel_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  bethel_sync u_table_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (table_ack),
    .q     (table_ack_seen)
  );

  bethel_sync u_status_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (status_req_seen)
  );

  // input register
  logic [7:0] in_data;
  logic       in_frame;
  logic       sampled;
  logic       last_low;

  // in_frame holds its reset value, not a sample, in the first cycle after reset, so
  // last_low is only set from a real low sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data  <= 8'd0;
      in_frame <= 1'b0;
      sampled  <= 1'b0;
      last_low <= 1'b0;
    end else begin
      in_data  <= ring_in_data;
      in_frame <= ring_in_frame;
      sampled  <= 1'b1;
      last_low <= sampled & ~in_frame;
    end
  end

  // frame tracking
  logic [3:0] position;
  logic       packet;
  logic       start;
  logic       frame_end;
  logic       member;
  logic       complete;

  assign start     = in_frame & last_low;
  assign frame_end = ~in_frame & (position != 4'd0);
  assign member    = start | packet;
  assign complete  = packet & (position == 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 4'd0;
      packet   <= 1'b0;
    end else begin
      if (!in_frame) begin
        position <= 4'd0;
      end else if (position != 4'd8) begin
        position <= position + 4'd1;
      end

      if (start) begin
        packet <= 1'b1;
      end else if (!in_frame) begin
        packet <= 1'b0;
      end
    end
  end

  // header
  logic [1:0] op;
  logic       here;
  logic [5:0] in_hop;
  logic       in_here;

  assign in_hop  = in_data[5:0];
  assign in_here = (in_hop == HOP_HERE) | (in_hop == HOP_BROADCAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op   <= 2'b00;
      here <= 1'b0;
    end else if (start) begin
      op   <= in_data[7:6];
      here <= in_here;
    end
  end

  // address and data bytes
  logic [7:0]  address_high;
  logic [7:0]  address_low;
  logic [15:0] address;
  logic [31:0] data_word;
  logic        data_byte;

  assign data_byte = packet & (position >= 4'd3) & (position <= 4'd6);
  assign address   = {address_high, address_low};

  always_ff @(posedge clk) begin
    if (packet && position == 4'd1) begin
      address_high <= in_data;
    end

    if (packet && position == 4'd2) begin
      address_low <= in_data;
    end

    if (data_byte) begin
      data_word <= {data_word[23:0], in_data};
    end
  end

  // configuration and counters
  logic [15:0] snapshot_drops;
  logic [15:0] report_drops;
  logic [15:0] write_drops;
  logic [15:0] frame_errors;
  logic        table_busy;

  assign table_busy = table_req | table_ack_seen;

  // read word, sampled as the last address byte passes
  logic [15:0] read_address;
  logic [31:0] read_value;
  logic [31:0] read_word;

  assign read_address = {address_high, in_data};

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDR_CONTROL: begin
        read_value[0] = cfg_enable;
      end
      ADDR_FORGET: begin
        read_value[3:0] = cfg_forget;
      end
      ADDR_BEAM_SHIFT: begin
        read_value[3:0] = cfg_shift;
      end
      ADDR_WEIGHTS: begin
        read_value = {cfg_weight1, cfg_weight0};
      end
      ADDR_INDICES: begin
        read_value[6:0]  = cfg_index0;
        read_value[14:8] = cfg_index1;
      end
      ADDR_STATUS: begin
        read_value[0] = cfg_enable;
        read_value[1] = active_seen;
        read_value[2] = ready_seen;
        read_value[3] = table_busy;
      end
      ADDR_SNAPSHOT_DROPS: begin
        read_value[15:0] = snapshot_drops;
      end
      ADDR_REPORT_DROPS: begin
        read_value[15:0] = report_drops;
      end
      ADDR_WRITE_DROPS: begin
        read_value[15:0] = write_drops;
      end
      ADDR_FRAME_ERRORS: begin
        read_value[15:0] = frame_errors;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (packet && position == 4'd2) begin
      read_word <= read_value;
    end else if (data_byte) begin
      read_word <= {read_word[23:0], 8'd0};
    end
  end

  // output register
  logic [7:0] out_data;
  logic       decrement;

  assign decrement = (in_hop != 6'd0) & (in_hop != HOP_BROADCAST);

  always_comb begin
    out_data = in_data;
    if (start && decrement) begin
      out_data[5:0] = in_hop - 6'd1;
    end else if (data_byte && here && op == OP_READ) begin
      out_data = read_word[31:24];
    end
  end

  // a frame already running at reset release is not passed on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_data;
      ring_out_frame <= in_frame & member;
    end
  end

  // write decode at the end of a seven-byte frame
  logic execute;
  logic idle;
  logic register_write;
  logic table_write;
  logic table_range;
  logic accept_register;
  logic accept_table;
  logic drop;

  assign execute        = frame_end & complete & here;
  assign idle           = ~cfg_enable & ~active_seen & ready_seen;
  assign register_write = execute & (op == OP_WRITE);
  assign table_write    = execute & (op == OP_TABLE);
  assign table_range    = (address[15:8] == 8'h00) | (address[15:11] == 5'b00000 & address[10]);

  always_comb begin
    accept_register = 1'b0;
    case (address)
      ADDR_CONTROL: begin
        accept_register = ~data_word[0] | (idle & ~table_busy);
      end
      ADDR_FORGET: begin
        accept_register = idle & (data_word[3:0] >= 4'd4) & (data_word[3:0] <= 4'd10);
      end
      ADDR_BEAM_SHIFT: begin
        accept_register = idle;
      end
      ADDR_WEIGHTS: begin
        accept_register = idle;
      end
      ADDR_INDICES: begin
        accept_register = idle;
      end
      default: begin
        accept_register = 1'b0;
      end
    endcase
  end

  assign accept_table = idle & ~table_busy & table_range;
  assign drop         = (register_write & ~accept_register) | (table_write & ~accept_table);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable  <= 1'b0;
      cfg_forget  <= 4'd8;
      cfg_shift   <= 4'd0;
      cfg_weight0 <= 16'h8000;
      cfg_weight1 <= 16'h8000;
      cfg_index0  <= 7'd32;
      cfg_index1  <= 7'd96;
    end else if (register_write && accept_register) begin
      case (address)
        ADDR_CONTROL: begin
          cfg_enable <= data_word[0];
        end
        ADDR_FORGET: begin
          cfg_forget <= data_word[3:0];
        end
        ADDR_BEAM_SHIFT: begin
          cfg_shift <= data_word[3:0];
        end
        ADDR_WEIGHTS: begin
          cfg_weight0 <= data_word[15:0];
          cfg_weight1 <= data_word[31:16];
        end
        ADDR_INDICES: begin
          cfg_index0 <= data_word[6:0];
          cfg_index1 <= data_word[14:8];
        end
        default: begin
        end
      endcase
    end
  end

  // error counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_drops  <= 16'd0;
      frame_errors <= 16'd0;
    end else begin
      if (drop) begin
        write_drops <= write_drops + 16'd1;
      end

      if (frame_end && !complete) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

  // table-write request, four-phase
  // the ring needs a low sample and seven bytes before it can accept, so the acknowledge
  // synchronizer is filled with the true level long before the first request after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req <= 1'b0;
    end else if (table_write && accept_table) begin
      table_req <= 1'b1;
    end else if (table_ack_seen) begin
      table_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write && accept_table) begin
      table_req_addr <= address[TABLE_ADDR_BITS-1:0];
      table_req_data <= data_word;
    end
  end

  // status copy from the core
  logic status_capture;

  assign status_capture = status_req_seen & ~status_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack     <= 1'b0;
      snapshot_drops <= 16'd0;
      report_drops   <= 16'd0;
    end else begin
      status_ack <= status_req_seen;
      if (status_capture) begin
        snapshot_drops <= status_req_data[15:0];
        report_drops   <= status_req_data[31:16];
      end
    end
  end

endmodule
