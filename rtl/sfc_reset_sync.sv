// Reset synchronizer that also tells when both of its stages are released.
module sfc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n,
  output logic released
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n_in};
  end

  assign reset_n  = stage[1];
  assign released = &stage;

endmodule
