// Lane constants
package rx_pkg;

  // tone lanes and tones per lane
  localparam int LANES = 4;
  localparam int TONES_PER_LANE = 32;

  // cycles from a tone's z at the slicer input to its error at the slicer output
  localparam int SLICE_LATENCY = 5;

  // cycles by which a tone's index and page reach the slicer ahead of its z
  localparam int LOOK_AHEAD = 5;

  // widths
  localparam int SAMPLE_WIDTH = 8;
  localparam int FOLD_WIDTH = 9;
  localparam int DATA_WIDTH = 16;
  localparam int COEF_WIDTH = 23;
  localparam int DFE_WIDTH = 19;
  localparam int LEVEL_WIDTH = 4;
  localparam int ERROR_WIDTH = 17;
  localparam int GAIN_WIDTH = 18;
  localparam int POWER_WIDTH = 46;

  // host memory selects inside a slicer
  localparam logic [1:0] SEL_STATE = 2'd0;
  localparam logic [1:0] SEL_ERRPOW = 2'd1;
  localparam logic [1:0] SEL_TABLE = 2'd2;

endpackage
