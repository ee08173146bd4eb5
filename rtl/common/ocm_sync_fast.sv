// Two-flop synchronizer whose first stage samples on a faster clock of the same source.
module ocm_sync_fast (
  input  logic fast_clk,
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge fast_clk)
    first_stage <= d;

  always_ff @(posedge clk)
    q <= first_stage;

endmodule
