// Shared sizes and encodings of the store-forwarding cache.
package sfc_pkg;

  // TABLE
  // A product with 128 sets and 512 filter entries is built with
  // SFC_SETS128 defined, and every other product with 64 and 256.
`ifdef SFC_SETS128
  localparam int SETS           = 128;
  localparam int FILTER_ENTRIES = 512;
`else
  localparam int SETS           = 64;
  localparam int FILTER_ENTRIES = 256;
`endif
  localparam int SET_BITS    = $clog2(SETS);
  localparam int PTAG_BITS   = 10;
  localparam int RTAG_BITS   = 43 - SET_BITS - PTAG_BITS;   // PA[45:3] above set and partial tag
  localparam int SEQ_BITS    = 10;
  localparam int BYTES       = 8;
  localparam int DATA_BITS   = 64;
  localparam int ADDR_BITS   = 46;

  // ADDRESS FIELDS
  localparam int SET_LOW     = 3;
  localparam int PTAG_LOW    = SET_LOW + SET_BITS;
  localparam int RTAG_LOW    = PTAG_LOW + PTAG_BITS;

  // PORTS
  localparam int LOAD_PORTS  = 3;
  localparam int STORE_PORTS = 2;

  // COMMIT FILTER
  localparam int EXT_BITS    = 16;       // sequence number under six wrap bits
  localparam int HASH_BITS   = $clog2(FILTER_ENTRIES);
  localparam int FILTER_ROWS = FILTER_ENTRIES / 4;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_MISS    = 2'b00;
  localparam logic [1:0] STATUS_PARTIAL = 2'b01;
  localparam logic [1:0] STATUS_HIT     = 2'b10;
  localparam logic [1:0] STATUS_REPLAY  = 2'b11;

endpackage
