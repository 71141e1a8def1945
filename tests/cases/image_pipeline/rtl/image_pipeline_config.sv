package image_pipeline_config;

`ifdef IMAGE_PIPELINE_REDUCED
  localparam int LANES = 1;
  localparam int CHANNELS = 1;
  localparam int PIXEL_BITS = 8;
  localparam int COEF_BITS = 4;
  localparam int LINE_WORDS = 64;
  localparam int WORD_BITS = 21;
  localparam int FIFO_DEPTH = 4;
`else
  localparam int LANES = 6;
  localparam int CHANNELS = 2;
  localparam int PIXEL_BITS = 8;
  localparam int COEF_BITS = 7;
  localparam int LINE_WORDS = 256;
  localparam int WORD_BITS = 32;
  localparam int FIFO_DEPTH = 8;
`endif

endpackage
