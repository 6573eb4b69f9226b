// ============================================================================
// ecr_pkg.sv : sizing parameters and shared constants
// ============================================================================

package ecr_pkg;

  // Correlator lanes, 16 to 48, set from the first synthesis count
  localparam int ECR_LANES = 19;

  // Transmit code and window
  localparam int CODE_CHIPS      = 127;
  localparam int CHIP_SAMPLES    = 8;
  localparam int REF_SAMPLES     = 1016;
  localparam int WINDOW_MAX      = 6144;
  localparam int BINS            = 1024;
  localparam int HYPOTHESES      = 8;

  // Datapath widths
  localparam int SAMPLE_BITS     = 16;
  localparam int ACC_BITS        = 26;
  localparam int MAG_BITS        = 16;
  localparam int RESULT_BITS     = 2 * ACC_BITS;

  // Pass stream length in samples
  localparam int STREAM_SAMPLES  = REF_SAMPLES + 4 * (ECR_LANES - 1);

  // Detection list
  localparam int DET_ENTRIES     = 16;

endpackage
