// Simulation model of the kit's two-port 128x64 register file, read-first.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // Every row starts as ones, because a macro's content at power-up is
  // unknown. A bit that the block reads before it writes it, such as an
  // unused tag bit, then shows in the answers. +macro_unknown leaves the
  // rows unknown instead, for the four-state reset check, which the fill
  // would otherwise pass on a reset that leaves macro content in use.
  initial begin
    if (!$test$plusargs("macro_unknown")) begin
      for (int row = 0; row < 128; row++) mem[row] = '1;
    end
  end

  // The read samples the array before a write at the same edge lands, so a
  // read and a write of one row at one edge return the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // A plain always block, since the initial block above also writes mem.
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
