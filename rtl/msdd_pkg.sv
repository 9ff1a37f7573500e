// Drafthorse-MSDD shared parameters

package msdd_pkg;

  // Sizing
  localparam int ENGINES = 1;
  localparam int HYPOTHESES = 32;
  localparam int SLOTS_PER_ENGINE = 8;
  localparam int PASSES = HYPOTHESES / (SLOTS_PER_ENGINE * ENGINES);
  localparam int STATES = 8;
  localparam int SYMBOLS = 256;
  localparam int DETECTORS = 4;
  localparam int QUEUE_SLOTS = 8;

  // Sample and result words
  localparam int SAMPLE_W = 16;
  localparam int WORD_W = 32;
  localparam int DESC_W = 16;
  localparam int HYP_W = 5;
  localparam int METRIC_FIELD_W = 11;
  localparam int RESULT_WORDS = 9;

  // Fixed-point datapath
  localparam int PHASE_W = 32;
  localparam int SINE_W = 12;
  localparam int DEROT_W = 12;
  localparam int REF_W = 16;
  localparam int REF_FRAC = 4;
  localparam int Q_W = 17;
  localparam int BRANCH_W = 18;
  localparam int STATE_METRIC_W = 20;
  localparam int TOTAL_W = 32;
  localparam int FORGET_W = 8;
  localparam int METRIC_SHIFT = 10;

  // Configuration reset values: -4 kHz to +4 kHz over 32 hypotheses at 9,600 symbols/s
  localparam logic [31:0] DOPPLER_BASE_RESET = 32'h9555_5555;
  localparam logic [31:0] DOPPLER_DELTA_RESET = 32'h06E1_B86E;
  localparam logic [7:0] FORGET_RESET = 8'd224;

  // Scan chains, per detector instance and for the top's own flops
  localparam int DET_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = DETECTORS * DET_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Memory BIST
  localparam int DET_MACROS = 3;
  localparam int TOP_MACROS = QUEUE_SLOTS;
  localparam int ALL_MACROS = TOP_MACROS + DETECTORS * DET_MACROS;

endpackage
