package bethel_pkg;

  // rotator pipelines, set from the first synthesis
  localparam int ROTATORS = 1;

  // period timing, in ck_core cycles from the first active cycle
  localparam int SLOT_CYCLES   = 256;
  localparam int PERIOD_CYCLES = 1024;
  localparam int FIT_START     = 128;
  localparam int REPORT_AT     = 896;
  localparam int COPY_AT       = 640;

  // fixed formats
  localparam int ELEMENT_BITS = 12;
  localparam int COEFF_BITS   = 16;
  localparam int BEAM_BITS    = 20;
  localparam int LANE_BITS    = 26;
  localparam int FACTOR_BITS  = 24;
  localparam int ANGLE_BITS   = 16;

  // table write targets
  localparam int TABLE_ADDR_BITS = 11;

endpackage
