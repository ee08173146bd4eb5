// Check and correction of a stored repair entry.
module ocm_entry_check (
  input  logic [26:0] stored,
  output logic [20:0] entry,         // corrected
  output logic [26:0] flip,          // stored bit of a single error, check bits included
  output logic        uncorrectable
);

  logic [4:0] syndrome;
  logic       parity;

  // SYNDROME
  for (genvar r = 0; r < 5; r++) begin : g_syndrome
    localparam logic [20:0] ROW = ocm_bank_pkg::entry_row(r);
    assign syndrome[r] = stored[21 + r] ^ ^(stored[20:0] & ROW);
  end

  assign parity = ^stored;

  // SINGLE ERROR POSITION
  for (genvar i = 0; i < 21; i++) begin : g_data
    localparam logic [4:0] POSITION = ocm_bank_pkg::entry_position(i);
    assign flip[i] = parity && (syndrome == POSITION);
  end

  for (genvar r = 0; r < 5; r++) begin : g_check
    assign flip[21 + r] = parity && (syndrome == 5'(1 << r));
  end

  assign flip[26] = parity && (syndrome == 5'd0);

  // CORRECTION AND FLAGS
  assign entry = stored[20:0] ^ flip[20:0];

  // An odd error count with a syndrome beyond position 26 cannot be a single error.
  assign uncorrectable = parity ? (syndrome > 5'd26) : (syndrome != 5'd0);

endmodule
