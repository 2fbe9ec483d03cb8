// Partial-tag array of the in-flight stores, held in flops.
module sfc_tag_array
  import sfc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           test_enable,

  // WINDOW POINTERS
  input  logic [SEQ_BITS-1:0]                            committed,
  input  logic [SEQ_BITS-1:0]                            allocated,

  // LOAD READ PORTS
  input  logic [LOAD_PORTS-1:0][SETS-1:0]                load_set_select,
  output logic [LOAD_PORTS-1:0][WAYS-1:0]                load_way_valid,
  output logic [LOAD_PORTS-1:0][WAYS-1:0][PTAG_BITS-1:0] load_way_ptag,
  output logic [LOAD_PORTS-1:0][WAYS-1:0][SEQ_BITS-1:0]  load_way_seq,
  output logic [LOAD_PORTS-1:0][WAYS-1:0][BYTES-1:0]     load_way_mask,

  // STORE READ PORTS
  input  logic [STORE_PORTS-1:0][SET_BITS-1:0]           store_set,
  output logic [STORE_PORTS-1:0][WAYS-1:0]               store_way_taken,

  // WRITE PORTS
  input  logic [STORE_PORTS-1:0]                         write_valid,
  input  logic [STORE_PORTS-1:0][SET_BITS-1:0]           write_set,
  input  logic [STORE_PORTS-1:0][2:0]                    write_way,
  input  logic [STORE_PORTS-1:0][PTAG_BITS-1:0]          write_ptag,
  input  logic [STORE_PORTS-1:0][SEQ_BITS-1:0]           write_seq,
  input  logic [STORE_PORTS-1:0][BYTES-1:0]              write_mask
);

  // ENTRIES
  logic [WAYS-1:0][SETS-1:0]                 entry_readable;   // valid and live
  logic [WAYS-1:0][SETS-1:0]                 entry_write;
  logic [WAYS-1:0][SETS-1:0][PTAG_BITS-1:0]  entry_ptag;
  logic [WAYS-1:0][SETS-1:0][SEQ_BITS-1:0]   entry_seq;
  logic [WAYS-1:0][SETS-1:0][BYTES-1:0]      entry_mask;

  // WRITE DECODE
  // Store port p writes only the ways w with w % 2 == p.
  logic [STORE_PORTS-1:0][SETS-1:0] set_write;
  logic [STORE_PORTS-1:0][WAYS-1:0] way_write;

  for (genvar port = 0; port < STORE_PORTS; port++) begin : g_decode
    for (genvar set = 0; set < SETS; set++) begin : g_set
      assign set_write[port][set] = write_valid[port] & (write_set[port] == SET_BITS'(set));
    end

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign way_write[port][way] = write_way[port] == 3'(way);
    end
  end

  // LIVE WINDOW
  // An entry is live when (n - C) mod 1024 < (A - C) mod 1024. Each entry
  // compares n with C and with A instead of subtracting, which takes less
  // logic: the window [C, A) either lies in order or wraps past 1023.
  logic window_wraps;

  assign window_wraps = committed > allocated;

  // STORAGE
  // Every cycle an entry that is not live loses its valid bit, unless the
  // entry is written at the same edge.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    localparam int OWNER = way % 2;

    for (genvar set = 0; set < SETS; set++) begin : g_set
      logic                 valid;
      logic                 live;
      logic                 gated_clk;
      logic [PTAG_BITS-1:0] ptag;
      logic [SEQ_BITS-1:0]  seq;
      logic [BYTES-1:0]     mask;

      assign entry_write[way][set] = set_write[OWNER][set] & way_write[OWNER][way];

      assign live = window_wraps ? (seq >= committed) | (seq < allocated)
                                 : (seq >= committed) & (seq < allocated);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= entry_write[way][set] | (valid & live);
        end
      end

      sfc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[way][set]),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        ptag <= write_ptag[OWNER];
        seq  <= write_seq[OWNER];
        mask <= write_mask[OWNER];
      end

      assign entry_readable[way][set] = valid & live;
      assign entry_ptag[way][set]     = ptag;
      assign entry_seq[way][set]      = seq;
      assign entry_mask[way][set]     = mask;
    end
  end

  // LOAD READ MUXES
  // The select is one-hot, so each field is a flat AND-OR over the sets.
  always_comb begin
    load_way_valid = '0;
    load_way_ptag  = '0;
    load_way_seq   = '0;
    load_way_mask  = '0;
    for (int port = 0; port < LOAD_PORTS; port++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < SETS; set++) begin
          load_way_valid[port][way] |= load_set_select[port][set] & entry_readable[way][set];
          load_way_ptag[port][way]  |= {PTAG_BITS{load_set_select[port][set]}} & entry_ptag[way][set];
          load_way_seq[port][way]   |= {SEQ_BITS{load_set_select[port][set]}} & entry_seq[way][set];
          load_way_mask[port][way]  |= {BYTES{load_set_select[port][set]}} & entry_mask[way][set];
        end
      end
    end
  end

  // STORE READ MUXES
  for (genvar port = 0; port < STORE_PORTS; port++) begin : g_store_read
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign store_way_taken[port][way] = entry_readable[way][store_set[port]];
    end
  end

endmodule
