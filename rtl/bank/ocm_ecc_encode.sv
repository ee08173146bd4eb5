// Check bits of one Hsiao (72,64) codeword.
module ocm_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar r = 0; r < 8; r++) begin : g_check
    localparam logic [71:0] ROW = ocm_bank_pkg::hsiao_row(r);
    assign check[r] = ^(data & ROW[63:0]);
  end

endmodule
