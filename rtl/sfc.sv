// Store-forwarding cache of the load-store unit.
module sfc
  import sfc_pkg::*;
#(
  parameter int WAYS = 4
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,
  output logic        sfc_ready,

  // LOAD REQUESTS
  input  logic        ld0_valid,
  input  logic [45:0] ld0_addr,
  input  logic [1:0]  ld0_size,
  input  logic [9:0]  ld0_seq,
  input  logic        ld1_valid,
  input  logic [45:0] ld1_addr,
  input  logic [1:0]  ld1_size,
  input  logic [9:0]  ld1_seq,
  input  logic        ld2_valid,
  input  logic [45:0] ld2_addr,
  input  logic [1:0]  ld2_size,
  input  logic [9:0]  ld2_seq,

  // STORE REQUESTS
  input  logic        st0_valid,
  input  logic [45:3] st0_addr,
  input  logic [63:0] st0_data,
  input  logic [7:0]  st0_mask,
  input  logic [9:0]  st0_seq,
  input  logic        st1_valid,
  input  logic [45:3] st1_addr,
  input  logic [63:0] st1_data,
  input  logic [7:0]  st1_mask,
  input  logic [9:0]  st1_seq,

  // RESPONSES
  output logic        rsp0_valid,
  output logic [63:0] rsp0_data,
  output logic [7:0]  rsp0_byte_valid,
  output logic [1:0]  rsp0_status,
  output logic [9:0]  rsp0_seq,
  output logic        rsp1_valid,
  output logic [63:0] rsp1_data,
  output logic [7:0]  rsp1_byte_valid,
  output logic [1:0]  rsp1_status,
  output logic [9:0]  rsp1_seq,
  output logic        rsp2_valid,
  output logic [63:0] rsp2_data,
  output logic [7:0]  rsp2_byte_valid,
  output logic [1:0]  rsp2_status,
  output logic [9:0]  rsp2_seq,

  // COMMIT, L1 WRITE, RETIRE AND SQUASH
  input  logic        cmt_valid,
  input  logic [45:3] cmt_addr,
  input  logic [9:0]  cmt_seq,
  input  logic        cmt_done_valid,
  input  logic [9:0]  cmt_done_seq,
  input  logic        ret0_valid,
  input  logic [45:3] ret0_addr,
  input  logic [9:0]  ret0_seq,
  input  logic [9:0]  ret0_src_seq,
  input  logic        ret1_valid,
  input  logic [45:3] ret1_addr,
  input  logic [9:0]  ret1_seq,
  input  logic [9:0]  ret1_src_seq,
  input  logic        ret2_valid,
  input  logic [45:3] ret2_addr,
  input  logic [9:0]  ret2_seq,
  input  logic [9:0]  ret2_src_seq,
  input  logic        sq_valid,
  input  logic [9:0]  sq_seq,

  // RE-EXECUTE FLAGS
  output logic        rex0_valid,
  output logic        rex0_flag,
  output logic        rex1_valid,
  output logic        rex1_flag,
  output logic        rex2_valid,
  output logic        rex2_flag,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SCAN
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

endmodule
