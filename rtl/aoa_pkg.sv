package aoa_pkg;

  // array and sizing
  localparam int NUM_ELEM = 6;
  localparam int NUM_BASE = 15;
  localparam int LANES = 2;
  localparam int PULSE_CYCLES = (8 + LANES - 1) / LANES;
  localparam int NUM_ENGINE = (NUM_BASE + PULSE_CYCLES - 1) / PULSE_CYCLES;

  // ring geometry, in samples and 64-bit words
  localparam int RING_SAMPLES = 3072;
  localparam int RING_WORDS = 768;
  localparam int RING_ROWS = 256;

  // descriptor age limits, in samples
  localparam int AGE_MAX = 4095;
  localparam int AGE_OLDEST = 2944;
  localparam int AGE_MARGIN = 16;
  localparam int LONG_SAMPLES = 1920;
  localparam int SHORT_SAMPLES = 1024;

  // fixed latencies of the pulse stream, in core cycles
  localparam int RING_LAT = 4;
  localparam int PAIR_LAT = 7;

  // field widths
  localparam int PAIR_W = 20;
  localparam int HALF_W = 19;
  localparam int SUM_W = 27;
  localparam int HALF_ACC_W = 21;
  localparam int COUNT_W = 7;

  // report verdicts
  localparam logic [2:0] VERDICT_CONSISTENT = 3'd0;
  localparam logic [2:0] VERDICT_INCONSISTENT = 3'd1;
  localparam logic [2:0] VERDICT_NO_POSITION = 3'd2;
  localparam logic [2:0] VERDICT_POS_TIMEOUT = 3'd3;
  localparam logic [2:0] VERDICT_UNSOLVED = 3'd4;
  localparam logic [2:0] VERDICT_BEHIND = 3'd5;
  localparam logic [2:0] VERDICT_OVERRUN = 3'd6;

  // direction status from the solver
  localparam logic [1:0] DIR_SOLVED = 2'd0;
  localparam logic [1:0] DIR_UNSOLVED = 2'd1;
  localparam logic [1:0] DIR_OVERRUN = 2'd2;

endpackage
