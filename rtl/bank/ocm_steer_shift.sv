// Shift of each logical column past the failed physical columns of a row group.
module ocm_steer_shift #(
  parameter int FIRST = 0,          // first logical column
  parameter int COLUMNS = 288
) (
  input  logic [8:0]         fail0,
  input  logic               fail0_valid,
  input  logic [8:0]         fail1,
  input  logic               fail1_valid,
  output logic [COLUMNS-1:0] skip0,     // logical column moves past fail0
  output logic [COLUMNS-1:0] skip1      // and then past fail1
);

  for (genvar i = 0; i < COLUMNS; i++) begin : g_column
    localparam int J = FIRST + i;
    assign skip0[i] = fail0_valid && (fail0 <= 9'(J));
    assign skip1[i] = fail1_valid && (skip0[i] ? (fail1 <= 9'(J + 1)) : (fail1 <= 9'(J)));
  end

endmodule
