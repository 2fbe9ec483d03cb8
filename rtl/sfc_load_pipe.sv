// Load lookup pipeline with per-byte forwarding from the youngest older store.
module sfc_load_pipe
  import sfc_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  // LOAD REQUEST PINS
  input  logic                                  ld_valid,
  input  logic [ADDR_BITS-1:0]                  ld_addr,
  input  logic [1:0]                            ld_size,
  input  logic [SEQ_BITS-1:0]                   ld_seq,

  // CONTROL
  input  logic                                  accept,
  input  logic [SEQ_BITS-1:0]                   committed,
  input  logic                                  forward_off,

  // PARTIAL-TAG ARRAY READ
  output logic [SETS-1:0]                       set_select,
  input  logic [WAYS-1:0]                       way_valid,
  input  logic [WAYS-1:0][PTAG_BITS-1:0]        way_ptag,
  input  logic [WAYS-1:0][SEQ_BITS-1:0]         way_seq,
  input  logic [WAYS-1:0][BYTES-1:0]            way_mask,

  // STORE MACRO WRITE BUSES
  input  logic [STORE_PORTS-1:0]                macro_write_valid,
  input  logic [STORE_PORTS-1:0][SET_BITS-1:0]  macro_write_set,
  input  logic [STORE_PORTS-1:0][2:0]           macro_write_way,
  input  logic [STORE_PORTS-1:0][DATA_BITS-1:0] macro_write_data,
  input  logic [STORE_PORTS-1:0][DATA_BITS-1:0] macro_write_mask,
  input  logic [STORE_PORTS-1:0][RTAG_BITS-1:0] macro_write_rtag,

  // RESPONSE PINS
  output logic                                  rsp_valid,
  output logic [DATA_BITS-1:0]                  rsp_data,
  output logic [BYTES-1:0]                      rsp_byte_valid,
  output logic [1:0]                            rsp_status,
  output logic [SEQ_BITS-1:0]                   rsp_seq
);

  // A fifth way has no room in the two tag macros and gets a third.
  localparam int TAG_MACROS = (WAYS > 4) ? 3 : 2;

  // L0 REQUEST CAPTURE
  logic                   request_valid;
  logic [ADDR_BITS-1:0]   request_addr;
  logic [1:0]             request_size;
  logic [SEQ_BITS-1:0]    request_seq;

  always_ff @(posedge clk) begin
    request_valid <= ld_valid;
    request_addr  <= ld_addr;
    request_size  <= ld_size;
    request_seq   <= ld_seq;
  end

  // L0 DECODE
  logic                   accepted;
  logic [SETS-1:0]        set_decoded;
  logic [BYTES-1:0]       size_bytes;
  logic [BYTES-1:0]       request_bytes;

  assign accepted = request_valid & accept;

  always_comb begin
    set_decoded = '0;
    set_decoded[request_addr[PTAG_LOW-1:SET_LOW]] = 1'b1;
  end

  always_comb begin
    case (request_size)
      2'd0:    size_bytes = 8'h01;
      2'd1:    size_bytes = 8'h03;
      2'd2:    size_bytes = 8'h0f;
      default: size_bytes = 8'hff;
    endcase
  end

  assign request_bytes = size_bytes << request_addr[2:0];

  // L1 REGISTERS
  logic                   l1_valid;
  logic                   l1_clk;
  logic [SETS-1:0]        l1_set_select;
  logic [SET_BITS-1:0]    l1_set;
  logic [PTAG_BITS-1:0]   l1_ptag;
  logic [RTAG_BITS-1:0]   l1_rtag;
  logic [SEQ_BITS-1:0]    l1_seq;
  logic [BYTES-1:0]       l1_bytes;
  logic                   l1_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= accepted;
    end
  end

  sfc_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (test_enable),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_set_select <= set_decoded;
    l1_set        <= request_addr[PTAG_LOW-1:SET_LOW];
    l1_ptag       <= request_addr[RTAG_LOW-1:PTAG_LOW];
    l1_rtag       <= request_addr[45:RTAG_LOW];
    l1_seq        <= request_seq;
    l1_bytes      <= request_bytes;
    l1_forward    <= ~forward_off;
  end

  assign set_select = l1_set_select;

  // L1 WAY COMPARE
  // A store is at or before the load when (L - n) mod 1024 is below 512,
  // which is the sign bit of the 10-bit difference.
  logic [WAYS-1:0][SEQ_BITS-1:0] way_age;
  logic [WAYS-1:0]               way_older;
  logic [WAYS-1:0]               way_candidate;
  logic [WAYS-1:0][BYTES-1:0]    way_bytes;
  logic [SEQ_BITS-1:0]           committed_before;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_age[way]       = l1_seq - way_seq[way];
    assign way_older[way]     = ~way_age[way][SEQ_BITS-1];
    assign way_candidate[way] = way_valid[way] & (way_ptag[way] == l1_ptag) & way_older[way] & l1_forward;
    assign way_bytes[way]     = {BYTES{way_candidate[way]}} & way_mask[way] & l1_bytes;
  end

  assign committed_before = committed - 1'b1;

  // DATA MACROS
  // The wrapper of the product's macro type is chosen by the preprocessor,
  // so that the instance names carry no generate scope.
  logic [WAYS-1:0][DATA_BITS-1:0] data_read;

  for (genvar way = 0; way < WAYS; way++) begin : g_data
    localparam int OWNER = way % 2;

    logic data_write;

    assign data_write = macro_write_valid[OWNER] & (macro_write_way[OWNER] == 3'(way));

`ifdef SFC_SETS128
    sfc_sram_2p128x64 u_data (
`else
    sfc_sram_2p64x64 u_data (
`endif
      .clk          (clk),
      .read_enable  (l1_valid),
      .read_addr    (l1_set),
      .read_data    (data_read[way]),
      .write_enable (data_write),
      .write_addr   (macro_write_set[OWNER]),
      .write_data   (macro_write_data[OWNER]),
      .write_mask   (macro_write_mask[OWNER])
    );
  end

  // TAG MACROS
  // Way w sits in tag macro (w/4)*2 + w%2, in the low half for even w/2 and
  // the high half for odd w/2, so each macro has exactly one writing port.
  localparam logic [DATA_BITS-1:0] LOW_HALF  = {{(DATA_BITS-RTAG_BITS){1'b0}}, {RTAG_BITS{1'b1}}};
  localparam logic [DATA_BITS-1:0] HIGH_HALF = LOW_HALF << RTAG_BITS;

  logic [TAG_MACROS-1:0][DATA_BITS-1:0] tag_read;

  for (genvar macro = 0; macro < TAG_MACROS; macro++) begin : g_tag
    localparam int OWNER = macro % 2;

    logic                 tag_write;
    logic [DATA_BITS-1:0] tag_write_data;
    logic [DATA_BITS-1:0] tag_write_mask;

    assign tag_write      = macro_write_valid[OWNER] & (WAYS <= 4 || macro_write_way[OWNER][2] == 1'(macro / 2));
    assign tag_write_data = {{(DATA_BITS-2*RTAG_BITS){1'b0}}, macro_write_rtag[OWNER], macro_write_rtag[OWNER]};
    assign tag_write_mask = macro_write_way[OWNER][1] ? HIGH_HALF : LOW_HALF;

`ifdef SFC_SETS128
    sfc_sram_2p128x64 u_tag (
`else
    sfc_sram_2p64x64 u_tag (
`endif
      .clk          (clk),
      .read_enable  (l1_valid),
      .read_addr    (l1_set),
      .read_data    (tag_read[macro]),
      .write_enable (tag_write),
      .write_addr   (macro_write_set[OWNER]),
      .write_data   (tag_write_data),
      .write_mask   (tag_write_mask)
    );
  end

  // L2 REGISTERS
  logic                          l2_valid;
  logic                          l2_clk;
  logic [WAYS-1:0][BYTES-1:0]    l2_way_bytes;
  logic [WAYS-1:0][SEQ_BITS-1:0] l2_way_seq;
  logic [RTAG_BITS-1:0]          l2_rtag;
  logic [BYTES-1:0]              l2_bytes;
  logic [SEQ_BITS-1:0]           l2_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  sfc_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (test_enable),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_way_bytes <= way_bytes;
    l2_way_seq   <= way_seq;
    l2_rtag      <= l1_rtag;
    l2_bytes     <= l1_bytes;
    l2_source    <= committed_before;
  end

  // L2 PAIRWISE ORDER
  // way_wins[i][j] is set when way i is taken over way j. The lower way wins
  // a tie, and each pair gets exactly one winner, so at most one way is
  // picked for a byte even if the numbers were not ordered.
  logic [WAYS-1:0][WAYS-1:0] way_wins;

  for (genvar low = 0; low < WAYS; low++) begin : g_order
    assign way_wins[low][low] = 1'b0;

    for (genvar high = low + 1; high < WAYS; high++) begin : g_pair
      logic [SEQ_BITS-1:0] distance;
      logic                high_younger;

      assign distance            = l2_way_seq[high] - l2_way_seq[low];
      assign high_younger        = (distance != '0) & ~distance[SEQ_BITS-1];
      assign way_wins[high][low] = high_younger;
      assign way_wins[low][high] = ~high_younger;
    end
  end

  // L2 BYTE PICK
  logic [WAYS-1:0][BYTES-1:0] way_pick;
  logic [WAYS-1:0]            way_used;
  logic [BYTES-1:0]           byte_forwarded;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int lane = 0; lane < BYTES; lane++) begin
        way_pick[way][lane] = l2_way_bytes[way][lane];
        for (int other = 0; other < WAYS; other++) begin
          if (other != way) begin
            way_pick[way][lane] &= ~l2_way_bytes[other][lane] | way_wins[way][other];
          end
        end
      end
    end
  end

  always_comb begin
    byte_forwarded = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_used[way]  = |way_pick[way];
      byte_forwarded |= way_pick[way];
    end
  end

  // L2 OLDEST USED WAY
  logic [WAYS-1:0]     way_oldest;
  logic [SEQ_BITS-1:0] oldest_seq;

  always_comb begin
    oldest_seq = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_oldest[way] = way_used[way];
      for (int other = 0; other < WAYS; other++) begin
        if (other != way) begin
          way_oldest[way] &= ~way_used[other] | way_wins[other][way];
        end
      end
      oldest_seq |= {SEQ_BITS{way_oldest[way]}} & l2_way_seq[way];
    end
  end

  // L2 DATA MUX
  logic [DATA_BITS-1:0] forward_data;

  always_comb begin
    forward_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      for (int lane = 0; lane < BYTES; lane++) begin
        forward_data[8*lane +: 8] |= {8{way_pick[way][lane]}} & data_read[way][8*lane +: 8];
      end
    end
  end

  // L2 REMAINDER TAG COMPARE
  logic [WAYS-1:0] way_mismatch;

  for (genvar way = 0; way < WAYS; way++) begin : g_rtag
    localparam int MACRO = (way / 4) * 2 + way % 2;
    localparam int HALF  = (way / 2) % 2;

    assign way_mismatch[way] = tag_read[MACRO][RTAG_BITS*HALF +: RTAG_BITS] != l2_rtag;
  end

  // L3 REGISTERS
  logic                   l3_valid;
  logic                   l3_clk;
  logic [DATA_BITS-1:0]   l3_data;
  logic [BYTES-1:0]       l3_forwarded;
  logic [BYTES-1:0]       l3_bytes;
  logic [WAYS-1:0]        l3_used;
  logic [WAYS-1:0]        l3_mismatch;
  logic [SEQ_BITS-1:0]    l3_oldest;
  logic [SEQ_BITS-1:0]    l3_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  sfc_clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (test_enable),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_data      <= forward_data;
    l3_forwarded <= byte_forwarded;
    l3_bytes     <= l2_bytes;
    l3_used      <= way_used;
    l3_mismatch  <= way_mismatch;
    l3_oldest    <= oldest_seq;
    l3_source    <= l2_source;
  end

  // L3 STATUS
  logic                   replay;
  logic                   hit;
  logic                   partial;
  logic [1:0]             status;

  assign replay  = |(l3_used & l3_mismatch);
  assign hit     = l3_forwarded == l3_bytes;
  assign partial = |l3_forwarded;

  always_comb begin
    if (replay) begin
      status = STATUS_REPLAY;
    end else if (hit) begin
      status = STATUS_HIT;
    end else if (partial) begin
      status = STATUS_PARTIAL;
    end else begin
      status = STATUS_MISS;
    end
  end

  // L4 RESPONSE REGISTERS
  // Every field is zero while rsp_valid is low, so the gate also opens for
  // the cycle after a response and during reset to load the zeros.
  logic response_clk;
  logic response_enable;

  assign response_enable = l3_valid | rsp_valid | ~rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= l3_valid;
    end
  end

  sfc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n || !l3_valid) begin
      rsp_data       <= '0;
      rsp_byte_valid <= '0;
      rsp_status     <= STATUS_MISS;
      rsp_seq        <= '0;
    end else begin
      rsp_data       <= replay ? '0 : l3_data;
      rsp_byte_valid <= replay ? '0 : l3_forwarded;
      rsp_status     <= status;
      rsp_seq        <= (status == STATUS_HIT) ? l3_oldest : l3_source;
    end
  end

endmodule
