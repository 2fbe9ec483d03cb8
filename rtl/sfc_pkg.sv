// Shared sizes and encodings of the store-forwarding cache.
package sfc_pkg;

  // TABLE
  localparam int SETS        = 64;
  localparam int SET_BITS    = 6;
  localparam int PTAG_BITS   = 10;
  localparam int RTAG_BITS   = 27;
  localparam int SEQ_BITS    = 10;
  localparam int BYTES       = 8;
  localparam int DATA_BITS   = 64;
  localparam int ADDR_BITS   = 46;

  // PORTS
  localparam int LOAD_PORTS  = 3;
  localparam int STORE_PORTS = 2;

  // COMMIT FILTER
  localparam int EXT_BITS    = 16;       // sequence number under six wrap bits

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_MISS    = 2'b00;
  localparam logic [1:0] STATUS_PARTIAL = 2'b01;
  localparam logic [1:0] STATUS_HIT     = 2'b10;
  localparam logic [1:0] STATUS_REPLAY  = 2'b11;

endpackage
