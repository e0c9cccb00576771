package csf_config_pkg;

  // the switchover bench's shortened frame and multiframe; the rest as built
  localparam int TRIBUTARIES = 80;
  localparam int ROW_WORDS = 29;
  localparam int MULTIFRAME = 16;
  localparam int AM_PERIOD = 64;

endpackage
