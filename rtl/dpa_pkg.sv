// Shared constants of the dot-product array.
package dpa_pkg;

  // ERROR KINDS
  localparam logic [3:0] ERR_NONE          = 4'd0;
  localparam logic [3:0] ERR_TREE          = 4'd1;
  localparam logic [3:0] ERR_ALIGN3        = 4'd2;
  localparam logic [3:0] ERR_ALIGN7        = 4'd3;
  localparam logic [3:0] ERR_SHIFT         = 4'd4;
  localparam logic [3:0] ERR_ADD           = 4'd5;
  localparam logic [3:0] ERR_CLAMP         = 4'd6;
  localparam logic [3:0] ERR_OVERFLOW      = 4'd7;
  localparam logic [3:0] ERR_EXP_PARITY    = 4'd8;
  localparam logic [3:0] ERR_WEIGHT_PARITY = 4'd9;
  localparam logic [3:0] ERR_REPLAY_PARITY = 4'd10;
  localparam logic [3:0] ERR_PORT_PARITY   = 4'd11;
  localparam logic [3:0] ERR_REPLAY_LIMIT  = 4'd12;
  localparam logic [3:0] ERR_SIDEBAND      = 4'd13;

  // INJECTION SITES
  localparam logic [3:0] INJ_PRODUCT       = 4'd0;
  localparam logic [3:0] INJ_PARTIAL_SUM   = 4'd1;
  localparam logic [3:0] INJ_SELECT_0      = 4'd2;   // sites 2 to 7: aligner stage 0 to 5
  localparam logic [3:0] INJ_SHIFT_COPY    = 4'd8;
  localparam logic [3:0] INJ_SUM           = 4'd9;
  localparam logic [3:0] INJ_ACCUMULATOR   = 4'd10;
  localparam logic [3:0] INJ_OVERFLOW      = 4'd11;
  localparam logic [3:0] INJ_EXPONENT      = 4'd12;
  localparam logic [3:0] INJ_WEIGHT_BUFFER = 4'd13;
  localparam logic [3:0] INJ_REPLAY_BUFFER = 4'd14;
  localparam logic [3:0] INJ_TILE_PORT     = 4'd15;

  // SIZES
  localparam int TILES         = 8;
  localparam int REPLAY_DEPTH  = 9;
  localparam int REPLAY_LIMIT  = 3;
  localparam int ACC_BITS      = 48;
  localparam int PSUM_BITS     = 19;

endpackage
