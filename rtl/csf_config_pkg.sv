package csf_config_pkg;

  // tributaries tracked per port, 40 to 80
  localparam int TRIBUTARIES = 80;

  // HO frame: words per row (4 mod 5) and frames per tributary multiframe
  localparam int ROW_WORDS = 239;
  localparam int MULTIFRAME = 80;

  // blocks between alignment markers on a fabric lane
  localparam int AM_PERIOD = 4096;

endpackage
