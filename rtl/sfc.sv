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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,         // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  // CORE RESET AND READY
  // The core reset is taken from the ready flop rather than from the
  // synchronizer, so that it acts in the cycles in which sfc_ready is low and
  // each synchronizer stage feeds only the next flop.
  logic core_reset_n;
  logic rst_n;
  logic accept;

  sfc_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n)
  );

  always_ff @(posedge clk_core) begin
    sfc_ready <= core_reset_n;
    accept    <= sfc_ready;
  end

  assign rst_n = sfc_ready;

  // APB RESET
  logic apb_rst_n;

  sfc_sync u_apb_reset_sync (
    .clk (clk_apb),
    .d   (rst_apb_n),
    .q   (apb_rst_n)
  );

  // PORT GROUPS
  logic [LOAD_PORTS-1:0]                 ld_valid;
  logic [LOAD_PORTS-1:0][ADDR_BITS-1:0]  ld_addr;
  logic [LOAD_PORTS-1:0][1:0]            ld_size;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]   ld_seq;
  logic [LOAD_PORTS-1:0]                 rsp_valid;
  logic [LOAD_PORTS-1:0][DATA_BITS-1:0]  rsp_data;
  logic [LOAD_PORTS-1:0][BYTES-1:0]      rsp_byte_valid;
  logic [LOAD_PORTS-1:0][1:0]            rsp_status;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]   rsp_seq;

  assign ld_valid = {ld2_valid, ld1_valid, ld0_valid};
  assign ld_addr  = {ld2_addr, ld1_addr, ld0_addr};
  assign ld_size  = {ld2_size, ld1_size, ld0_size};
  assign ld_seq   = {ld2_seq, ld1_seq, ld0_seq};

  assign {rsp2_valid, rsp1_valid, rsp0_valid}                = rsp_valid;
  assign {rsp2_data, rsp1_data, rsp0_data}                   = rsp_data;
  assign {rsp2_byte_valid, rsp1_byte_valid, rsp0_byte_valid} = rsp_byte_valid;
  assign {rsp2_status, rsp1_status, rsp0_status}             = rsp_status;
  assign {rsp2_seq, rsp1_seq, rsp0_seq}                      = rsp_seq;

  logic [STORE_PORTS-1:0]                st_valid;
  logic [STORE_PORTS-1:0][45:3]          st_addr;
  logic [STORE_PORTS-1:0][DATA_BITS-1:0] st_data;
  logic [STORE_PORTS-1:0][BYTES-1:0]     st_mask;
  logic [STORE_PORTS-1:0][SEQ_BITS-1:0]  st_seq;

  assign st_valid = {st1_valid, st0_valid};
  assign st_addr  = {st1_addr, st0_addr};
  assign st_data  = {st1_data, st0_data};
  assign st_mask  = {st1_mask, st0_mask};
  assign st_seq   = {st1_seq, st0_seq};

  logic [LOAD_PORTS-1:0]                 ret_valid;
  logic [LOAD_PORTS-1:0][45:3]           ret_addr;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]   ret_seq;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]   ret_src_seq;
  logic [LOAD_PORTS-1:0]                 rex_valid;
  logic [LOAD_PORTS-1:0]                 rex_flag;

  assign ret_valid   = {ret2_valid, ret1_valid, ret0_valid};
  assign ret_addr    = {ret2_addr, ret1_addr, ret0_addr};
  assign ret_seq     = {ret2_seq, ret1_seq, ret0_seq};
  assign ret_src_seq = {ret2_src_seq, ret1_src_seq, ret0_src_seq};

  assign {rex2_valid, rex1_valid, rex0_valid} = rex_valid;
  assign {rex2_flag, rex1_flag, rex0_flag}    = rex_flag;

  // WINDOW TRACKER
  logic [SEQ_BITS-1:0]  committed;
  logic [SEQ_BITS-1:0]  allocated;
  logic                 squash_valid;
  logic [SEQ_BITS-1:0]  squash_seq;
  logic                 error_done_order;
  logic                 error_squash_done;
  logic [EXT_BITS-1:0]  filter_pointer_ext;
  logic                 error_commit_order;

  logic [STORE_PORTS-1:0]                 write_valid;
  logic [STORE_PORTS-1:0][SET_BITS-1:0]   write_set;
  logic [STORE_PORTS-1:0][2:0]            write_way;
  logic [STORE_PORTS-1:0][PTAG_BITS-1:0]  write_ptag;
  logic [STORE_PORTS-1:0][SEQ_BITS-1:0]   write_seq;
  logic [STORE_PORTS-1:0][BYTES-1:0]      write_mask;

  sfc_window u_window (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .cmt_done_valid    (cmt_done_valid),
    .cmt_done_seq      (cmt_done_seq),
    .sq_valid          (sq_valid),
    .sq_seq            (sq_seq),
    .accept            (accept),
    .store_written     (write_valid),
    .store_written_seq (write_seq),
    .filter_pointer    (filter_pointer_ext[SEQ_BITS-1:0]),
    .committed         (committed),
    .allocated         (allocated),
    .squash_valid      (squash_valid),
    .squash_seq        (squash_seq),
    .error_done_order  (error_done_order),
    .error_squash_done (error_squash_done)
  );

  // PARTIAL-TAG ARRAY
  logic [LOAD_PORTS-1:0][SETS-1:0]                 load_set_select;
  logic [LOAD_PORTS-1:0][WAYS-1:0]                 load_way_valid;
  logic [LOAD_PORTS-1:0][WAYS-1:0][PTAG_BITS-1:0]  load_way_ptag;
  logic [LOAD_PORTS-1:0][WAYS-1:0][SEQ_BITS-1:0]   load_way_seq;
  logic [LOAD_PORTS-1:0][WAYS-1:0][BYTES-1:0]      load_way_mask;
  logic [STORE_PORTS-1:0][SET_BITS-1:0]            store_set;
  logic [STORE_PORTS-1:0][WAYS-1:0]                store_way_taken;

  sfc_tag_array #(
    .WAYS (WAYS)
  ) u_tag_array (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .committed       (committed),
    .allocated       (allocated),
    .load_set_select (load_set_select),
    .load_way_valid  (load_way_valid),
    .load_way_ptag   (load_way_ptag),
    .load_way_seq    (load_way_seq),
    .load_way_mask   (load_way_mask),
    .store_set       (store_set),
    .store_way_taken (store_way_taken),
    .write_valid     (write_valid),
    .write_set       (write_set),
    .write_way       (write_way),
    .write_ptag      (write_ptag),
    .write_seq       (write_seq),
    .write_mask      (write_mask)
  );

  // STORE PORTS
  logic [STORE_PORTS-1:0]                 macro_write_valid;
  logic [STORE_PORTS-1:0][SET_BITS-1:0]   macro_write_set;
  logic [STORE_PORTS-1:0][2:0]            macro_write_way;
  logic [STORE_PORTS-1:0][DATA_BITS-1:0]  macro_write_data;
  logic [STORE_PORTS-1:0][DATA_BITS-1:0]  macro_write_mask;
  logic [STORE_PORTS-1:0][RTAG_BITS-1:0]  macro_write_rtag;

  for (genvar port = 0; port < STORE_PORTS; port++) begin : g_store
    sfc_store_port #(
      .PORT (port),
      .WAYS (WAYS)
    ) u_store_port (
      .clk               (clk_core),
      .rst_n             (rst_n),
      .st_valid          (st_valid[port]),
      .st_addr           (st_addr[port]),
      .st_data           (st_data[port]),
      .st_mask           (st_mask[port]),
      .st_seq            (st_seq[port]),
      .accept            (accept),
      .squash_valid      (squash_valid),
      .squash_seq        (squash_seq),
      .store_set         (store_set[port]),
      .store_way_taken   (store_way_taken[port]),
      .write_valid       (write_valid[port]),
      .write_set         (write_set[port]),
      .write_way         (write_way[port]),
      .write_ptag        (write_ptag[port]),
      .write_seq         (write_seq[port]),
      .write_mask        (write_mask[port]),
      .macro_write_valid (macro_write_valid[port]),
      .macro_write_set   (macro_write_set[port]),
      .macro_write_way   (macro_write_way[port]),
      .macro_write_data  (macro_write_data[port]),
      .macro_write_mask  (macro_write_mask[port]),
      .macro_write_rtag  (macro_write_rtag[port])
    );
  end

  // LOAD PIPELINES
  logic forward_off;

  for (genvar port = 0; port < LOAD_PORTS; port++) begin : g_load
    sfc_load_pipe #(
      .WAYS (WAYS)
    ) u_load_pipe (
      .clk               (clk_core),
      .rst_n             (rst_n),
      .test_enable       (scan_en),
      .ld_valid          (ld_valid[port]),
      .ld_addr           (ld_addr[port]),
      .ld_size           (ld_size[port]),
      .ld_seq            (ld_seq[port]),
      .accept            (accept),
      .committed         (committed),
      .forward_off       (forward_off),
      .set_select        (load_set_select[port]),
      .way_valid         (load_way_valid[port]),
      .way_ptag          (load_way_ptag[port]),
      .way_seq           (load_way_seq[port]),
      .way_mask          (load_way_mask[port]),
      .macro_write_valid (macro_write_valid),
      .macro_write_set   (macro_write_set),
      .macro_write_way   (macro_write_way),
      .macro_write_data  (macro_write_data),
      .macro_write_mask  (macro_write_mask),
      .macro_write_rtag  (macro_write_rtag),
      .rsp_valid         (rsp_valid[port]),
      .rsp_data          (rsp_data[port]),
      .rsp_byte_valid    (rsp_byte_valid[port]),
      .rsp_status        (rsp_status[port]),
      .rsp_seq           (rsp_seq[port])
    );
  end

  // COMMIT FILTER
  sfc_commit_filter u_commit_filter (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .cmt_valid          (cmt_valid),
    .cmt_addr           (cmt_addr),
    .cmt_seq            (cmt_seq),
    .ret_valid          (ret_valid),
    .ret_addr           (ret_addr),
    .ret_seq            (ret_seq),
    .ret_src_seq        (ret_src_seq),
    .accept             (accept),
    .squash_valid       (squash_valid),
    .squash_seq         (squash_seq),
    .rex_valid          (rex_valid),
    .rex_flag           (rex_flag),
    .filter_pointer_ext (filter_pointer_ext),
    .error_commit_order (error_commit_order)
  );

  // APB REGISTERS
  logic          apb_request;
  logic          apb_write;
  logic [11:2]   apb_address;
  logic [31:0]   apb_write_data;
  logic          core_acknowledge;
  logic [31:0]   core_read_data;
  logic          core_error;

  sfc_apb_bridge u_apb_bridge (
    .clk_apb     (clk_apb),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (apb_request),
    .write       (apb_write),
    .address     (apb_address),
    .write_data  (apb_write_data),
    .acknowledge (core_acknowledge),
    .read_data   (core_read_data),
    .error       (core_error)
  );

  sfc_regs u_regs (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .request            (apb_request),
    .write              (apb_write),
    .address            (apb_address),
    .write_data         (apb_write_data),
    .acknowledge        (core_acknowledge),
    .read_data          (core_read_data),
    .error              (core_error),
    .rsp_valid          (rsp_valid),
    .rsp_status         (rsp_status),
    .store_written      (write_valid),
    .rex_valid          (rex_valid),
    .rex_flag           (rex_flag),
    .error_commit_order (error_commit_order),
    .error_done_order   (error_done_order),
    .error_squash_done  (error_squash_done),
    .committed          (committed),
    .allocated          (allocated),
    .filter_pointer_ext (filter_pointer_ext),
    .forward_off        (forward_off)
  );

  // SCAN
  // Chains are stitched in the layout, so the RTL leaves the scan output low.
  assign scan_out = '0;

endmodule
