module bethel_snapshot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        running,
  input  logic [95:0] beat_data,
  input  logic        beat_valid,
  input  logic        beat_sop,
  output logic        snapshot_ready,
  input  logic        read,
  input  logic [3:0]  read_word,
  input  logic        pop,
  output logic [47:0] read_data,
  output logic        busy,
  output logic [15:0] drops
);

  typedef enum logic [1:0] {
    DISCARD = 2'd0,
    IDLE    = 2'd1,
    RECEIVE = 2'd2
  } intake_t;

  logic        gate_enable;
  logic        gated_clk;

  intake_t     state;
  intake_t     state_next;
  logic [2:0]  beat_count;
  logic [2:0]  since;
  logic        close;
  logic        full;
  logic        accept;
  logic        commit;
  logic        interrupted;
  logic        refused;
  logic        stray;
  logic        spacing;
  logic [1:0]  drop_count;
  logic        clear;

  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  stored;
  logic        reading;

  logic [95:0] hold_data;
  logic [3:0]  hold_slot;
  logic [2:0]  hold_beat;
  logic        pending_low;
  logic        pending_high;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] sram_write_data;
  logic [47:0] sram_read_data;

  // clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= active;
    end
  end

  bethel_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // intake rules
  assign close = since < 3'd4;
  assign full  = stored[4];

  always_comb begin
    state_next  = state;
    accept      = 1'b0;
    commit      = 1'b0;
    interrupted = 1'b0;
    refused     = 1'b0;
    stray       = 1'b0;
    spacing     = 1'b0;
    if (!running) begin
      state_next = DISCARD;
    end else if (beat_valid & beat_sop) begin
      interrupted = state == RECEIVE;
      if (close | full) begin
        refused    = 1'b1;
        state_next = DISCARD;
      end else begin
        accept     = 1'b1;
        state_next = RECEIVE;
      end
    end else if (beat_valid) begin
      case (state)
        IDLE: begin
          stray      = 1'b1;
          state_next = DISCARD;
        end
        RECEIVE: begin
          if (close) begin
            spacing    = 1'b1;
            state_next = DISCARD;
          end else begin
            accept = 1'b1;
            commit = beat_count == 3'd7;
            if (commit) begin
              state_next = IDLE;
            end
          end
        end
        default: begin
          state_next = DISCARD;
        end
      endcase
    end
  end

  assign drop_count = 2'(interrupted) + 2'(refused) + 2'(stray) + 2'(spacing);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= DISCARD;
      beat_count <= 3'd0;
      since      <= 3'd4;
      drops      <= 16'd0;
    end else begin
      state <= state_next;
      if (accept) begin
        beat_count <= beat_sop ? 3'd1 : beat_count + 3'd1;
      end
      if (!running) begin
        since <= 3'd4;
      end else if (beat_valid) begin
        since <= 3'd1;
      end else if (close) begin
        since <= since + 3'd1;
      end
      drops <= drops + 16'(drop_count);
    end
  end

  // slots
  // pointers are cleared only when the mac holds no slot, because it may have started on the head in
  // the last cycle of running
  assign clear = ~running & ~reading & ~read;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head    <= 4'd0;
      tail    <= 4'd0;
      stored  <= 5'd0;
      reading <= 1'b0;
    end else begin
      reading <= (reading | read) & ~pop;
      if (clear) begin
        head   <= tail;
        stored <= 5'd0;
      end else begin
        if (pop) begin
          head <= head + 4'd1;
        end
        if (commit) begin
          tail <= tail + 4'd1;
        end
        stored <= stored + 5'(commit) - 5'(pop);
      end
    end
  end

  assign snapshot_ready = stored != 5'd0;
  assign busy           = (state == RECEIVE) | pending_low | pending_high | (stored != 5'd0) | reading;

  // beat holding register
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      hold_data <= beat_data;
      hold_slot <= tail;
      hold_beat <= beat_sop ? 3'd0 : beat_count;
    end
  end

  // the mac's reads take the port, the held words go in free cycles
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_low  <= 1'b0;
      pending_high <= 1'b0;
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
    end else if (accept) begin
      pending_low  <= 1'b1;
      pending_high <= 1'b1;
      sram_enable  <= read;
      sram_write   <= 1'b0;
    end else if (read) begin
      sram_enable <= 1'b1;
      sram_write  <= 1'b0;
    end else if (pending_low) begin
      pending_low <= 1'b0;
      sram_enable <= 1'b1;
      sram_write  <= 1'b1;
    end else if (pending_high) begin
      pending_high <= 1'b0;
      sram_enable  <= 1'b1;
      sram_write   <= 1'b1;
    end else begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read) begin
      sram_address <= {head, read_word};
    end else if (pending_low) begin
      sram_address    <= {hold_slot, hold_beat, 1'b0};
      sram_write_data <= hold_data[47:0];
    end else if (pending_high) begin
      sram_address    <= {hold_slot, hold_beat, 1'b1};
      sram_write_data <= hold_data[95:48];
    end
  end

  bethel_sram_256x48 u_sram (
    .clk        (gated_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // the array holds its output between reads, so the capture needs no enable
  always_ff @(posedge gated_clk) begin
    read_data <= sram_read_data;
  end

endmodule
