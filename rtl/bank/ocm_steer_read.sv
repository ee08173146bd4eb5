// Read steering that takes logical column j from the j-th healthy physical column.
module ocm_steer_read #(
  parameter int SLICES = 9
) (
  input  logic [289:0]            physical,
  input  logic [SLICES-1:0][19:0] steer,      // failed columns, one copy for each slice
  output logic [287:0]            logical
);

  localparam int WIDTH = 288 / SLICES;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [WIDTH-1:0] skip0;
    logic [WIDTH-1:0] skip1;

    ocm_steer_shift #(
      .FIRST   (WIDTH * s),
      .COLUMNS (WIDTH)
    ) u_shift (
      .fail0       (steer[s][8:0]),
      .fail0_valid (steer[s][9]),
      .fail1       (steer[s][18:10]),
      .fail1_valid (steer[s][19]),
      .skip0       (skip0),
      .skip1       (skip1)
    );

    for (genvar i = 0; i < WIDTH; i++) begin : g_column
      localparam int J = WIDTH * s + i;
      assign logical[J] = (skip0[i] && skip1[i]) ? physical[J + 2]
                        : ((skip0[i] || skip1[i]) ? physical[J + 1] : physical[J]);
    end
  end

endmodule
