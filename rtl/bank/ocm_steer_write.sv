// Write steering, the inverse of the read steering, with unused physical columns driven to zero.
module ocm_steer_write (
  input  logic [287:0] logical,
  input  logic [8:0]   fail0,
  input  logic         fail0_valid,
  input  logic [8:0]   fail1,
  input  logic         fail1_valid,
  output logic [289:0] physical
);

  logic [287:0] skip0;
  logic [287:0] skip1;

  ocm_steer_shift u_shift (
    .fail0       (fail0),
    .fail0_valid (fail0_valid),
    .fail1       (fail1),
    .fail1_valid (fail1_valid),
    .skip0       (skip0),
    .skip1       (skip1)
  );

  // PHYSICAL COLUMNS
  for (genvar p = 0; p < 290; p++) begin : g_column
    logic from0;
    logic from1;
    logic from2;

    if (p < 288) begin : g_from0
      assign from0 = !skip0[p] && !skip1[p] && logical[p];
    end else begin : g_no_from0
      assign from0 = 1'b0;
    end

    if (p >= 1 && p < 289) begin : g_from1
      assign from1 = (skip0[p - 1] ^ skip1[p - 1]) && logical[p - 1];
    end else begin : g_no_from1
      assign from1 = 1'b0;
    end

    if (p >= 2) begin : g_from2
      assign from2 = skip0[p - 2] && skip1[p - 2] && logical[p - 2];
    end else begin : g_no_from2
      assign from2 = 1'b0;
    end

    assign physical[p] = from0 || from1 || from2;
  end

endmodule
