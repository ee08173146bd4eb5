// Single-bit correction and error flags of one Hsiao (72,64) codeword from its syndrome.
module ocm_ecc_decode (
  input  logic [63:0] received,    // data bits as read
  input  logic [7:0]  syndrome,
  output logic [63:0] data,        // corrected, or as read when uncorrectable
  output logic [71:0] error_bit,   // one-hot position of the corrected bit
  output logic        corrected,
  output logic        uncorrectable
);

  // NIBBLE DECODE
  // Each column match is the AND of one low and one high nibble decode, so that
  // a syndrome bit drives 16 gates in place of 72.
  logic [15:0] low_match;
  logic [15:0] high_match;

  for (genvar v = 0; v < 16; v++) begin : g_nibble
    assign low_match[v] = (syndrome[3:0] == 4'(v));
    assign high_match[v] = (syndrome[7:4] == 4'(v));
  end

  // COLUMN MATCH
  for (genvar k = 0; k < 72; k++) begin : g_match
    localparam logic [7:0] COLUMN = ocm_bank_pkg::hsiao_column(k);
    assign error_bit[k] = low_match[COLUMN[3:0]] && high_match[COLUMN[7:4]];
  end

  // CORRECTION AND FLAGS
  assign data = received ^ error_bit[63:0];
  assign corrected = |error_bit;
  assign uncorrectable = (syndrome != 8'd0) && !corrected;

endmodule
