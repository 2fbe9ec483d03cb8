// Store insert port with victim choice over its own ways.
module sfc_store_port
  import sfc_pkg::*;
#(
  parameter int PORT = 0,
  parameter int WAYS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // STORE PINS
  input  logic                       st_valid,
  input  logic [45:3]                st_addr,
  input  logic [63:0]                st_data,
  input  logic [7:0]                 st_mask,
  input  logic [9:0]                 st_seq,
  input  logic                       accept,
  input  logic                       squash_valid,
  input  logic [9:0]                 squash_seq,

  // ARRAY READ
  output logic [SET_BITS-1:0]        store_set,
  input  logic [WAYS-1:0]            store_way_taken,

  // ARRAY WRITE
  output logic                       write_valid,
  output logic [SET_BITS-1:0]        write_set,
  output logic [2:0]                 write_way,
  output logic [9:0]                 write_ptag,
  output logic [9:0]                 write_seq,
  output logic [7:0]                 write_mask,

  // MACRO WRITE BUS
  output logic                       macro_write_valid,
  output logic [SET_BITS-1:0]        macro_write_set,
  output logic [2:0]                 macro_write_way,
  output logic [63:0]                macro_write_data,
  output logic [63:0]                macro_write_mask,
  output logic [RTAG_BITS-1:0]       macro_write_rtag
);

  localparam int OWN_WAYS     = (WAYS - PORT + 1) / 2;   // ways w with w mod 2 == PORT
  localparam int POINTER_BITS = OWN_WAYS > 2 ? 2 : 1;

  logic                                    s1_valid;
  logic [45:3]                             s1_addr;
  logic [63:0]                             s1_data;
  logic [7:0]                              s1_mask;
  logic [9:0]                              s1_seq;

  logic                                    covered;
  logic                                    free_found;
  logic [POINTER_BITS-1:0]                 free_index;
  logic [POINTER_BITS-1:0]                 victim_index;
  logic [SETS-1:0][POINTER_BITS-1:0]       round_robin;   // own way index per set

  // S0 PIN CAPTURE
  always_ff @(posedge clk) begin
    s1_valid <= st_valid;
    s1_addr  <= st_addr;
    s1_data  <= st_data;
    s1_mask  <= st_mask;
    s1_seq   <= st_seq;
  end

  // S1 DROP
  // Only the squash registered in the store's S0 cycle can drop it. A squash
  // presented one cycle later moves A back over the written entry instead.
  assign covered     = squash_valid && 10'(s1_seq - squash_seq) < 10'd512;
  assign write_valid = s1_valid && accept && !covered;

  // VICTIM CHOICE
  assign store_set = s1_addr[PTAG_LOW-1:SET_LOW];

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int own = OWN_WAYS - 1; own >= 0; own--) begin
      if (!store_way_taken[PORT + 2 * own]) begin
        free_found = 1'b1;
        free_index = POINTER_BITS'(own);
      end
    end
  end

  assign victim_index = free_found ? free_index : round_robin[s1_addr[PTAG_LOW-1:SET_LOW]];

  // ROUND-ROBIN POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (write_valid && !free_found) begin
      if (round_robin[s1_addr[PTAG_LOW-1:SET_LOW]] == POINTER_BITS'(OWN_WAYS - 1)) begin
        round_robin[s1_addr[PTAG_LOW-1:SET_LOW]] <= '0;
      end else begin
        round_robin[s1_addr[PTAG_LOW-1:SET_LOW]] <= round_robin[s1_addr[PTAG_LOW-1:SET_LOW]] + 1'b1;
      end
    end
  end

  // ARRAY WRITE
  assign write_set  = s1_addr[PTAG_LOW-1:SET_LOW];
  assign write_way  = 3'(PORT) + {victim_index, 1'b0};
  assign write_ptag = s1_addr[RTAG_LOW-1:PTAG_LOW];
  assign write_seq  = s1_seq;
  assign write_mask = s1_mask;

  // MACRO WRITE BUS
  assign macro_write_valid = write_valid;
  assign macro_write_set   = s1_addr[PTAG_LOW-1:SET_LOW];
  assign macro_write_way   = write_way;
  assign macro_write_data  = s1_data;
  assign macro_write_rtag  = s1_addr[45:RTAG_LOW];

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_bit_mask
    assign macro_write_mask[8*byte_index+7:8*byte_index] = {8{s1_mask[byte_index]}};
  end

endmodule
