// Fluting-SVR shared sizes
package svr_pkg;

  // lanes per slice, 6 to 8
  localparam int LANES = 8;

  localparam int SLICES = 8;
  localparam int PREDICATES = 8;
  localparam int ROW_BITS = 10;
  localparam int COUNT_BITS = 11;
  localparam int SLOTS = 16;

  // stepping A
  localparam logic [31:0] ID_VALUE = 32'h5356_5241;

endpackage
