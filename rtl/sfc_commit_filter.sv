// Commit filter that flags retiring loads which may have read stale data.
module sfc_commit_filter
  import sfc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // COMMIT PINS
  input  logic             cmt_valid,
  input  logic [45:3]      cmt_addr,
  input  logic [9:0]       cmt_seq,

  // RETIRE PINS
  input  logic [2:0]       ret_valid,
  input  logic [2:0][45:3] ret_addr,
  input  logic [2:0][9:0]  ret_seq,
  input  logic [2:0][9:0]  ret_src_seq,

  input  logic             accept,
  input  logic             squash_valid,
  input  logic [9:0]       squash_seq,

  // RE-EXECUTE FLAGS
  output logic [2:0]       rex_valid,
  output logic [2:0]       rex_flag,

  output logic [15:0]      filter_pointer_ext,
  output logic             error_commit_order
);

  logic             commit_pin_valid;
  logic [45:3]      commit_pin_addr;
  logic [9:0]       commit_pin_seq;
  logic [2:0]       retire_pin_valid;
  logic [2:0][45:3] retire_pin_addr;
  logic [2:0][9:0]  retire_pin_seq;
  logic [2:0][9:0]  retire_pin_source;

  logic [15:0]      pointer;           // R
  logic [FILTER_ENTRIES-1:0] entry_valid;

  logic             commit;
  logic [HASH_BITS-1:0] commit_hash;
  logic [15:0]      commit_entry;      // E
  logic [15:0]      pointer_after;     // R after the commit of this cycle
  logic [15:0]      pointer_next;
  logic [3:0][15:0] commit_mask;

  logic [2:0]       retire;
  logic [2:0][HASH_BITS-1:0] retire_hash;
  logic [2:0][3:0][15:0] row;

  // R2 CHECK STAGE
  logic [2:0]       check_valid;
  logic [2:0][1:0]  check_slot;        // entry within the macro row
  logic [2:0]       check_entry_valid;
  logic [2:0]       check_bypass;
  logic [2:0]       check_order;
  logic [2:0]       check_span;        // L != S
  logic [2:0]       check_wrap;        // L < S
  logic [2:0][9:0]  check_load;        // L
  logic [2:0][9:0]  check_source;      // S
  logic [2:0][5:0]  check_source_wrap;
  logic [2:0][5:0]  check_source_wrap_next;
  logic [15:0]      check_commit_entry;
  logic [2:0]       flagged;

  // a before b: (b - a) mod 1024 in 1..511
  function automatic logic precedes(input logic [9:0] a, input logic [9:0] b);
    return 10'(b - a) != 10'd0 && 10'(b - a) < 10'd512;
  endfunction

  // Wrap count of a number within 512 of base, so that the 16-bit number
  // {wrap, n} equals base + sext(n - base[9:0]).
  function automatic logic [5:0] wrap_count(input logic [9:0] number, input logic [15:0] base);
    logic [5:0] wrap;
    wrap = base[15:10];
    if (10'(number - base[9:0]) < 10'd512 && number < base[9:0]) begin
      wrap = wrap + 6'd1;
    end
    if (10'(number - base[9:0]) >= 10'd512 && number > base[9:0]) begin
      wrap = wrap - 6'd1;
    end
    return wrap;
  endfunction

  // The doubleword address in HASH_BITS chunks, the last one zero-padded
  function automatic logic [HASH_BITS-1:0] fold(input logic [45:3] address);
    logic [HASH_BITS-1:0] hash;
    hash = '0;
    for (int chunk = 0; chunk * HASH_BITS < 43; chunk++) begin
      hash = hash ^ HASH_BITS'(address >> (chunk * HASH_BITS));
    end
    return hash;
  endfunction

  // entry number E in (S, S + 1023], with S given as its low bits and wrap count
  function automatic logic after_source(input logic [15:0] entry, input logic [9:0] source,
                                        input logic [5:0] source_wrap, input logic [5:0] source_wrap_next);
    return (entry[9:0] > source && entry[15:10] == source_wrap)
        || (entry[9:0] < source && entry[15:10] == source_wrap_next);
  endfunction

  // PIN CAPTURE
  always_ff @(posedge clk) begin
    commit_pin_valid  <= cmt_valid;
    commit_pin_addr   <= cmt_addr;
    commit_pin_seq    <= cmt_seq;
    retire_pin_valid  <= ret_valid;
    retire_pin_addr   <= ret_addr;
    retire_pin_seq    <= ret_seq;
    retire_pin_source <= ret_src_seq;
  end

  // COMMIT
  assign commit        = commit_pin_valid & accept;
  assign commit_hash   = fold(commit_pin_addr);
  assign commit_entry  = {wrap_count(commit_pin_seq, pointer), commit_pin_seq};
  assign pointer_after = commit ? commit_entry + 16'd1 : pointer;

  // Build the mask from constant slots. Yosys reads a part-select target at
  // a computed offset as a shift by a negative amount, and a simulation of
  // its output then gives an empty mask for slots 1 to 3.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      commit_mask[slot] = {16{commit_hash[1:0] == 2'(slot)}};
    end
  end

  // COMMIT POINTER
  // The squash of this cycle is applied after its commit.
  always_comb begin
    pointer_next = pointer_after;
    if (squash_valid && precedes(squash_seq, pointer_after[9:0])) begin
      pointer_next = {wrap_count(squash_seq, pointer_after), squash_seq};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer            <= '0;
      error_commit_order <= 1'b0;
    end else begin
      pointer            <= pointer_next;
      error_commit_order <= commit && commit_pin_seq != pointer[9:0];
    end
  end

  assign filter_pointer_ext = pointer;

  // ENTRY VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (commit) begin
      entry_valid[commit_hash] <= 1'b1;
    end
  end

  // FILTER MACROS
  // Copy k serves retire check k. Every copy takes the commit at the edge
  // that ends c+1, and a read of that row at the same edge returns the old
  // entry, which the bypass below covers.
  for (genvar port = 0; port < 3; port++) begin : g_copy
    assign retire[port]      = retire_pin_valid[port] & accept;
    assign retire_hash[port] = fold(retire_pin_addr[port]);

`ifdef SFC_SETS128
    sfc_sram_2p128x64 u_filter (
`else
    sfc_sram_2p64x64 u_filter (
`endif
      .clk          (clk),
      .read_enable  (retire[port]),
      .read_addr    (retire_hash[port][HASH_BITS-1:2]),
      .read_data    (row[port]),
      .write_enable (commit),
      .write_addr   (commit_hash[HASH_BITS-1:2]),
      .write_data   ({4{commit_entry}}),
      .write_mask   (commit_mask)
    );
  end

  // R1 CHECK SETUP
  // S is extended against R after this cycle's commit. Order rules (c) and
  // (d) and the bypass hash compare are settled here, so the R2 stage only
  // compares the macro entry.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      logic [5:0] source_wrap;
      logic [9:0] load_next;
      source_wrap = wrap_count(retire_pin_source[port], pointer_after);
      load_next   = retire_pin_seq[port] + 10'd1;

      check_slot[port]             <= retire_hash[port][1:0];
      check_entry_valid[port]      <= entry_valid[retire_hash[port]];
      check_bypass[port]           <= commit && commit_hash == retire_hash[port];
      check_order[port]            <= precedes(load_next, pointer[9:0]) || precedes(pointer_after[9:0], load_next);
      check_span[port]             <= retire_pin_seq[port] != retire_pin_source[port];
      check_wrap[port]             <= retire_pin_seq[port] < retire_pin_source[port];
      check_load[port]             <= retire_pin_seq[port];
      check_source[port]           <= retire_pin_source[port];
      check_source_wrap[port]      <= source_wrap;
      check_source_wrap_next[port] <= source_wrap + 6'd1;
    end
    check_commit_entry <= commit_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= retire;
    end
  end

  // R2 FLAG
  // Rule (a) takes any entry number after S, so that a squashed commit that
  // overwrote an older committed store still flags. The same-cycle commit of
  // rule (b) keeps the (S, L] window and is ORed in, never a replacement for
  // the macro entry.
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      logic [15:0] entry;
      logic        entry_hit;
      logic        bypass_low;
      logic        bypass_high;
      entry = row[port][check_slot[port]];

      entry_hit = check_entry_valid[port] && check_span[port]
               && after_source(entry, check_source[port], check_source_wrap[port], check_source_wrap_next[port]);

      // E in (S, L] is split at the 1024 boundary above S. Past it, E carries
      // the next wrap count, which is only possible when L has wrapped (L < S).
      bypass_low  = check_commit_entry[9:0] > check_source[port]
                 && check_commit_entry[15:10] == check_source_wrap[port]
                 && (check_wrap[port] || check_commit_entry[9:0] <= check_load[port]);
      bypass_high = check_commit_entry[9:0] < check_source[port]
                 && check_commit_entry[15:10] == check_source_wrap_next[port]
                 && check_wrap[port] && check_commit_entry[9:0] <= check_load[port];

      flagged[port] = check_valid[port]
                   && (check_order[port] || entry_hit || (check_bypass[port] && (bypass_low || bypass_high)));
    end
  end

  // FLAG OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rex_valid <= '0;
      rex_flag  <= '0;
    end else begin
      rex_valid <= check_valid;
      rex_flag  <= flagged;
    end
  end

endmodule
