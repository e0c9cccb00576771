package csf_config_pkg;

  // a multiframe of 1,920 cycles, exactly three sweeps of the engine
  localparam int TRIBUTARIES = 80;
  localparam int ROW_WORDS = 24;
  localparam int MULTIFRAME = 16;
  localparam int AM_PERIOD = 64;

endpackage
