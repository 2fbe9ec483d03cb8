// Shift test of every scan chain of the routed netlist.
`timescale 1ns/1ps

module sfc_scan_tb;

  // Written from the netlist by scripts/scan_chains.py.
  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;

  // STREAM SECTIONS
  function automatic int longest_chain();
    int longest = 0;
    foreach (NETLIST_LENGTH[chain]) begin
      if (NETLIST_LENGTH[chain] > longest) longest = NETLIST_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int MARKER  = LONGEST + 8;                   // walking one of chain 0
  localparam int PATTERN = MARKER + CHAINS + LONGEST + 8; // start of 0011
  localparam int DRAIN   = PATTERN + 2 * LONGEST;
  localparam int SHIFTS  = DRAIN + LONGEST + 8;

  // Each chain takes its walking one a cycle after the previous chain and
  // starts the 0011 pattern one bit further on, so that two swapped chains
  // of equal length still differ.
  function automatic bit stream(int chain, int shift);
    if (shift == MARKER + chain) return 1'b1;
    if (shift >= PATTERN && shift < DRAIN) return ((shift - PATTERN + chain) >> 1) & 1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] stream_word(int shift);
    logic [31:0] word = '0;
    for (int chain = 0; chain < CHAINS; chain++) word[chain] = stream(chain, shift);
    return word;
  endfunction

  // DESIGN
  logic        clock = 1'b0;
  logic [31:0] scan_in;
  wire  [31:0] scan_out;

  sfc dut (
    .clk_core       (clock),
    .clk_apb        (clock),
    .rst_core_n     (1'b1),
    .rst_apb_n      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ld0_valid      (1'b0), .ld0_addr (46'd0), .ld0_size (2'd0), .ld0_seq (10'd0),
    .ld1_valid      (1'b0), .ld1_addr (46'd0), .ld1_size (2'd0), .ld1_seq (10'd0),
    .ld2_valid      (1'b0), .ld2_addr (46'd0), .ld2_size (2'd0), .ld2_seq (10'd0),
    .st0_valid      (1'b0), .st0_addr (43'd0), .st0_data (64'd0), .st0_mask (8'd0), .st0_seq (10'd0),
    .st1_valid      (1'b0), .st1_addr (43'd0), .st1_data (64'd0), .st1_mask (8'd0), .st1_seq (10'd0),
    .cmt_valid      (1'b0), .cmt_addr (43'd0), .cmt_seq (10'd0),
    .cmt_done_valid (1'b0), .cmt_done_seq (10'd0),
    .ret0_valid     (1'b0), .ret0_addr (43'd0), .ret0_seq (10'd0), .ret0_src_seq (10'd0),
    .ret1_valid     (1'b0), .ret1_addr (43'd0), .ret1_seq (10'd0), .ret1_src_seq (10'd0),
    .ret2_valid     (1'b0), .ret2_addr (43'd0), .ret2_seq (10'd0), .ret2_src_seq (10'd0),
    .sq_valid       (1'b0), .sq_seq (10'd0),
    .apb_psel       (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr (12'd0), .apb_pwdata (32'd0),
    .sfc_ready      (),
    .rsp0_valid     (), .rsp0_data (), .rsp0_byte_valid (), .rsp0_status (), .rsp0_seq (),
    .rsp1_valid     (), .rsp1_data (), .rsp1_byte_valid (), .rsp1_status (), .rsp1_seq (),
    .rsp2_valid     (), .rsp2_data (), .rsp2_byte_valid (), .rsp2_status (), .rsp2_seq (),
    .rex0_valid     (), .rex0_flag (),
    .rex1_valid     (), .rex1_flag (),
    .rex2_valid     (), .rex2_flag (),
    .apb_prdata     (), .apb_pready (), .apb_pslverr ()
  );

  // SHIFT
  // Sample k holds scan_out after k rising edges, so a chain of length L
  // shows input bit k - L in it.
  logic [31:0] sample [SHIFTS + 1];

  task automatic shift_all();
    scan_in   = stream_word(0);
    sample[0] = scan_out;
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      #HALF_PERIOD clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
      sample[shift] = scan_out;
      scan_in       = stream_word(shift);
    end
  endtask

  // CHECK
  int failed_chains = 0;

  function automatic void fail(int chain, string message);
    $error("chain %0d (scan_in[%0d] to scan_out[%0d], %s): %s",
           chain, chain, chain, CHAIN_CLOCK[chain], message);
  endfunction

  function automatic bit check_chain(int chain, output int measured, output logic idle_level);
    int length = NETLIST_LENGTH[chain];
    bit inverts = NETLIST_INVERTS[chain];
    int injected = MARKER + chain;
    int arrival = -1;
    int mismatches = 0;
    int first_mismatch = -1;

    measured   = -1;
    idle_level = sample[injected][chain];
    if ($isunknown(idle_level)) begin
      fail(chain, $sformatf("scan_out is %b after %0d shifts of 0", idle_level, injected));
      return 0;
    end

    for (int shift = injected + 1; shift < PATTERN; shift++) begin
      if (sample[shift][chain] !== idle_level) begin
        arrival = shift;
        break;
      end
    end
    if (arrival < 0) begin
      fail(chain, $sformatf("the walking one never reached scan_out within %0d shifts", PATTERN - injected));
      return 0;
    end
    measured = arrival - injected;
    if (sample[arrival][chain] !== !idle_level) begin
      fail(chain, $sformatf("scan_out went to %b, not to the walking one, %0d shifts after it entered",
                            sample[arrival][chain], measured));
      return 0;
    end
    if (measured != length) begin
      fail(chain, $sformatf("the walking one took %0d shifts, the netlist has %0d flops", measured, length));
      return 0;
    end
    if (idle_level != inverts) begin
      fail(chain, $sformatf("chain %s the data, the netlist's %0d stages %s it",
                            idle_level ? "inverts" : "keeps", length, inverts ? "invert" : "keep"));
      return 0;
    end

    for (int shift = length; shift <= SHIFTS; shift++) begin
      if (sample[shift][chain] !== (stream(chain, shift - length) ^ inverts)) begin
        mismatches++;
        if (first_mismatch < 0) first_mismatch = shift;
      end
    end
    if (mismatches > 0) begin
      fail(chain, $sformatf("%0d of %0d bits wrong, first at shift %0d (got %b, expected %b)",
                            mismatches, SHIFTS - length + 1, first_mismatch, sample[first_mismatch][chain],
                            stream(chain, first_mismatch - length) ^ inverts));
      return 0;
    end
    return 1;
  endfunction

  initial begin
    shift_all();

    $display("chain  netlist  measured  inverts  result  clock");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    measured;
      logic  idle_level;
      bit    passed;
      string measured_text;
      string inverts_text;

      passed = check_chain(chain, measured, idle_level);
      if (!passed) failed_chains++;
      measured_text = (measured < 0) ? "-" : $sformatf("%0d", measured);
      inverts_text  = $isunknown(idle_level) ? "?" : (idle_level ? "yes" : "no");
      $display("%5d  %7d  %8s  %7s  %6s  %s", chain, NETLIST_LENGTH[chain], measured_text,
               inverts_text, passed ? "pass" : "FAIL", CHAIN_CLOCK[chain]);
    end
    $display("%0d shifts at %0.0f ns, %0d of %0d chains intact", SHIFTS, 2 * HALF_PERIOD,
             CHAINS - failed_chains, CHAINS);

    if (failed_chains > 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d broken scan chains", failed_chains);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
