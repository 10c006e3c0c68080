// Komarom-TCF package

package tcf_pkg;

  // size
  localparam int TAIL_SLOTS = 5;
  localparam int CHANNELS = 8;
  localparam int LANES = 4;

  // number formats
  localparam int SAMPLE_BITS = 10;
  localparam int PEDESTAL_BITS = 10;
  localparam int SUBTRACTED_BITS = 11;
  localparam int TEMPLATE_BITS = 12;
  localparam int DIFF_BITS = 13;
  localparam int INTERP_BITS = 17;
  localparam int AMP_BITS = 12;
  localparam int PHASE_BITS = 4;
  localparam int AGE_BITS = 7;
  localparam int PRODUCT_BITS = 21;
  localparam int SUM_BITS = 24;
  localparam int CORRECTED_BITS = 13;
  localparam int THRESHOLD_BITS = 12;
  localparam int FRAME_BITS = 12;

  // ages used for subtraction
  localparam int FIRST_AGE = 2;
  localparam int LAST_AGE = 127;

  // corrected samples saturate symmetrically
  localparam int CORRECTED_MAX = 4095;
  localparam int CORRECTED_MIN = -4095;

  // template memory word
  localparam int TEMPLATE_TAPS = 5;
  localparam int TEMPLATE_WORD_BITS = 64;

  // record queue and readout
  localparam int RECORD_BITS = 32;
  localparam int WORD_BITS = 32;
  localparam int RECORD_QUEUE_DEPTH = 256;
  localparam int FIFO_ROWS = 256;
  localparam int CLUSTER_MAX_SAMPLES = 8;
  localparam int CLUSTER_MAX_WORDS = 5;
  localparam int STAGING_DEPTH = 16;
  localparam int RECORD_BUFFER_DEPTH = 8;
  localparam int LINK_READY_ROOM = 4;
  localparam int ROW_TIMEOUT = 32;

  // readout words
  localparam logic [2:0] WORD_TRAILER = 3'b100;
  localparam logic [2:0] WORD_RECORD = 3'b101;
  localparam logic [31:0] WORD_FILLER = 32'hE000_0000;
  localparam logic [31:0] WORD_SYNC = 32'hF0E1_D2C3;
  localparam logic [12:0] NO_SAMPLE = 13'h1000;

  // ring
  localparam int RING_WAIT_BYTES = 4;
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;
  localparam logic [1:0] RING_BROADCAST = 2'b11;

  // test
  localparam int SCAN_CHAINS = 9;
  localparam int BIST_ADDRESS_BITS = 8;

endpackage
