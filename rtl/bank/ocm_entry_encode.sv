// Six SEC-DED check bits of a repair entry (extended Hamming code).
module ocm_entry_encode (
  input  logic [20:0] entry,
  output logic [26:0] stored         // [20:0] entry, [25:21] Hamming check bits, [26] overall parity
);

  logic [4:0] check;

  for (genvar r = 0; r < 5; r++) begin : g_check
    localparam logic [20:0] ROW = ocm_bank_pkg::entry_row(r);
    assign check[r] = ^(entry & ROW);
  end

  assign stored = {^{check, entry}, check, entry};

endmodule
