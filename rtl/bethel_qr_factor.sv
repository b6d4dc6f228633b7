module bethel_qr_factor
  import bethel_pkg::*;
#(
  parameter int BANDS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [3:0]                     forget,

  // clearing, ahead of every band
  input  logic                           clear_valid,
  input  logic [5:0]                     clear_address,

  // band requests, the highest band first
  input  logic [BANDS-1:0]               request_valid,
  input  logic [BANDS-1:0]               request_write,
  input  logic [BANDS*6-1:0]             request_address,
  input  logic [BANDS*2*FACTOR_BITS-1:0] request_data,
  input  logic [BANDS*3-1:0]             request_entry,
  input  logic [BANDS-1:0]               request_publish,
  output logic [BANDS-1:0]               grant,

  // copy of the working factor into the published factor, when a fold has completed unpublished
  input  logic                           copy_request,
  output logic                           copy_busy,

  // read return after forgetting
  output logic [BANDS-1:0]               read_valid,
  output logic [2:0]                     read_entry,
  output logic [2*FACTOR_BITS-1:0]       read_data,

  output logic                           publish_write,
  output logic [5:0]                     publish_addr,
  output logic [63:0]                    publish_data,
  output logic                           publish_done,
  output logic                           busy
);

  localparam int ENTRY_BITS = 2 * FACTOR_BITS;
  localparam logic [5:0] LAST_ADDRESS = 6'd35;

  // copy state: a fold's last write (address 35) without publication leaves the factor unpublished,
  // and a copy request then reads every entry once, at the lowest priority
  logic                  unpublished;
  logic                  copying;
  logic [5:0]            copy_address;
  logic                  copy_issue;
  logic                  copy_tag [2];
  logic [5:0]            copy_tag_address [2];
  logic                  copy_held;
  logic [5:0]            copy_held_address;

  // fixed priority
  logic                  choice_valid;
  logic                  choice_write;
  logic [5:0]            choice_address;
  logic [ENTRY_BITS-1:0] choice_data;
  logic [2:0]            choice_entry;
  logic                  choice_publish;
  logic [BANDS-1:0]      choice_band;

  always_comb begin
    choice_valid = 1'b0;
    choice_write = 1'b0;
    choice_address = 6'd0;
    choice_data = '0;
    choice_entry = 3'd0;
    choice_publish = 1'b0;
    choice_band = '0;
    grant = '0;
    copy_issue = 1'b0;
    if (clear_valid) begin
      choice_valid = 1'b1;
      choice_write = 1'b1;
      choice_address = clear_address;
    end else if (!(|request_valid)) begin
      if (copying) begin
        choice_valid = 1'b1;
        choice_address = copy_address;
        copy_issue = 1'b1;
      end
    end else begin
      for (int b = BANDS - 1; b >= 0; b--) begin
        if (request_valid[b] && !choice_valid) begin
          choice_valid = 1'b1;
          choice_write = request_write[b];
          choice_address = request_address[b*6 +: 6];
          choice_data = request_data[b*ENTRY_BITS +: ENTRY_BITS];
          choice_entry = request_entry[b*3 +: 3];
          choice_publish = request_publish[b];
          choice_band[b] = 1'b1;
          grant[b] = 1'b1;
        end
      end
    end
  end

  // SRAM inputs
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 6'd0;
      publish_write <= 1'b0;
      publish_addr <= 6'd0;
      publish_done <= 1'b0;
    end else begin
      sram_enable <= choice_valid;
      sram_write <= choice_write;
      sram_address <= choice_address;
      publish_write <= (choice_valid && choice_write && choice_publish) || copy_held;
      publish_addr <= copy_held ? copy_held_address : choice_address;
      publish_done <= publish_write && (publish_addr == LAST_ADDRESS);
    end
  end

  always_ff @(posedge clk) begin
    sram_write_data <= {16'd0, choice_data};
    publish_data <= {16'd0, (copy_held ? held_data : choice_data)};
  end

  // copy: started only with no band at work, so that it reads one consistent factor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpublished <= 1'b0;
      copying <= 1'b0;
      copy_address <= 6'd0;
      copy_tag[0] <= 1'b0;
      copy_tag[1] <= 1'b0;
      copy_held <= 1'b0;
      copy_tag_address[0] <= 6'd0;
      copy_tag_address[1] <= 6'd0;
      copy_held_address <= 6'd0;
    end else begin
      if (clear_valid || publish_done) begin
        unpublished <= 1'b0;
      end else if (choice_valid && choice_write && !choice_publish && (choice_address == LAST_ADDRESS)) begin
        unpublished <= 1'b1;
      end
      if (copy_request && unpublished && !copying) begin
        copying <= 1'b1;
        copy_address <= 6'd0;
      end else if (copy_issue) begin
        copy_address <= copy_address + 6'd1;
        if (copy_address == LAST_ADDRESS) begin
          copying <= 1'b0;
        end
      end
      copy_tag[0] <= copy_issue;
      copy_tag[1] <= copy_tag[0];
      copy_held <= copy_tag[1];
      copy_tag_address[0] <= copy_address;
      copy_tag_address[1] <= copy_tag_address[0];
      copy_held_address <= copy_tag_address[1];
    end
  end

  bethel_sram_64x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // read tags, then read data straight into its register
  logic [BANDS-1:0]      tag_band [2];
  logic [2:0]            tag_entry [2];
  logic [BANDS-1:0]      held_band;
  logic [2:0]            held_entry;
  logic [ENTRY_BITS-1:0] held_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_band[0] <= '0;
      tag_band[1] <= '0;
      held_band <= '0;
      tag_entry[0] <= 3'd0;
      tag_entry[1] <= 3'd0;
      held_entry <= 3'd0;
    end else begin
      tag_band[0] <= (choice_valid && !choice_write) ? choice_band : '0;
      tag_band[1] <= tag_band[0];
      held_band <= tag_band[1];
      tag_entry[0] <= choice_entry;
      tag_entry[1] <= tag_entry[0];
      held_entry <= tag_entry[1];
    end
  end

  logic [63:ENTRY_BITS] read_spare_unused;

  assign read_spare_unused = sram_read_data[63:ENTRY_BITS];

  // no enable here, the SRAM output leaves too little of the cycle for a mux
  always_ff @(posedge clk) begin
    held_data <= sram_read_data[ENTRY_BITS-1:0];
  end

  // forgetting, registered before it fans out to the bands
  logic             signed [FACTOR_BITS-1:0] held_real;
  logic             signed [FACTOR_BITS-1:0] held_imag;
  logic [BANDS-1:0] kept_band;
  logic [2:0]       kept_entry;
  logic             signed [FACTOR_BITS-1:0] kept_real;
  logic             signed [FACTOR_BITS-1:0] kept_imag;

  assign held_real = held_data[ENTRY_BITS-1:FACTOR_BITS];
  assign held_imag = held_data[FACTOR_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_band <= '0;
      kept_entry <= 3'd0;
    end else begin
      kept_band <= held_band;
      kept_entry <= held_entry;
    end
  end

  always_ff @(posedge clk) begin
    kept_real <= held_real - (held_real >>> forget);
    kept_imag <= held_imag - (held_imag >>> forget);
  end

  assign read_valid = kept_band;
  assign read_entry = kept_entry;
  assign read_data = {kept_real, kept_imag};

  assign copy_busy = copying;

  assign busy = sram_enable || (|tag_band[0]) || (|tag_band[1]) || (|held_band) || (|kept_band)
              || copying || copy_tag[0] || copy_tag[1] || copy_held || publish_write;

endmodule
