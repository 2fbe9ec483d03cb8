// Committed and allocated pointers of the store window.
module sfc_window (
  input  logic            clk,
  input  logic            rst_n,

  // L1 WRITE DONE AND SQUASH PINS
  input  logic            cmt_done_valid,
  input  logic [9:0]      cmt_done_seq,
  input  logic            sq_valid,
  input  logic [9:0]      sq_seq,
  input  logic            accept,

  // STORE WRITES
  input  logic [1:0]      store_written,
  input  logic [1:0][9:0] store_written_seq,
  input  logic [9:0]      filter_pointer,

  // POINTERS
  output logic [9:0]      committed,
  output logic [9:0]      allocated,
  output logic            squash_valid,
  output logic [9:0]      squash_seq,

  // ERRORS
  output logic            error_done_order,
  output logic            error_squash_done
);

  logic            done_pin_valid;
  logic [9:0]      done_pin_seq;
  logic            squash_pin_valid;
  logic [9:0]      squash_pin_seq;

  logic            done;
  logic [9:0]      committed_next;
  logic [1:0][9:0] store_next;
  logic            squash_back;
  logic            take_store0;
  logic            take_store1;
  logic [9:0]      allocated_candidate;
  logic            candidate_before_committed;
  logic [9:0]      allocated_next;

  // a before b: (b - a) mod 1024 in 1..511
  function automatic logic precedes(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = b - a;
    return distance != 10'd0 && !distance[9];
  endfunction

  // a at or before b: (b - a) mod 1024 below 512
  function automatic logic reaches(input logic [9:0] a, input logic [9:0] b);
    return 10'(b - a) < 10'd512;
  endfunction

  // PIN CAPTURE
  always_ff @(posedge clk) begin
    done_pin_valid   <= cmt_done_valid;
    done_pin_seq     <= cmt_done_seq;
    squash_pin_valid <= sq_valid;
    squash_pin_seq   <= sq_seq;
  end

  assign done         = done_pin_valid & accept;
  assign squash_valid = squash_pin_valid & accept;
  assign squash_seq   = squash_pin_seq;

  // COMMITTED POINTER
  assign committed_next = done ? done_pin_seq + 10'd1 : committed;

  // ALLOCATED POINTER
  // The squash is applied first, then store 0, then store 1, then A is raised
  // to the new C. Every compare is made on each candidate in parallel and the
  // results are picked afterwards, because the store valid bits arrive late
  // from the squash check in the store ports.
  assign store_next[0] = store_written_seq[0] + 10'd1;
  assign store_next[1] = store_written_seq[1] + 10'd1;
  assign squash_back   = squash_valid && precedes(squash_pin_seq, allocated);

  always_comb begin
    if (squash_back) begin
      take_store0 = store_written[0] && precedes(squash_pin_seq, store_next[0]);
    end else begin
      take_store0 = store_written[0] && precedes(allocated, store_next[0]);
    end

    if (take_store0) begin
      take_store1 = store_written[1] && precedes(store_next[0], store_next[1]);
    end else if (squash_back) begin
      take_store1 = store_written[1] && precedes(squash_pin_seq, store_next[1]);
    end else begin
      take_store1 = store_written[1] && precedes(allocated, store_next[1]);
    end

    if (take_store1) begin
      allocated_candidate        = store_next[1];
      candidate_before_committed = precedes(store_next[1], committed_next);
    end else if (take_store0) begin
      allocated_candidate        = store_next[0];
      candidate_before_committed = precedes(store_next[0], committed_next);
    end else if (squash_back) begin
      allocated_candidate        = squash_pin_seq;
      candidate_before_committed = precedes(squash_pin_seq, committed_next);
    end else begin
      allocated_candidate        = allocated;
      candidate_before_committed = precedes(allocated, committed_next);
    end
  end

  assign allocated_next = candidate_before_committed ? committed_next : allocated_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
      allocated <= '0;
    end else begin
      committed <= committed_next;
      allocated <= allocated_next;
    end
  end

  // ERROR PULSES
  // A done is out of order when it is not the oldest store, or when its store
  // is not yet committed (the filter pointer at or before its number).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_done_order  <= 1'b0;
      error_squash_done <= 1'b0;
    end else begin
      error_done_order  <= done && (done_pin_seq != committed || reaches(filter_pointer, done_pin_seq));
      error_squash_done <= squash_valid && precedes(squash_pin_seq, committed);
    end
  end

endmodule
