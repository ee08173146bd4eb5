// Code tables of the word ECC and the repair entry check bits.
package ocm_bank_pkg;

  // WORD CODE
  // H-matrix column of code bit k
  function automatic logic [7:0] hsiao_column(input int k);
    logic [7:0] column;
    int count;
    column = '0;
    count = 0;
    if (k < 56) begin
      for (int r0 = 0; r0 < 8; r0++) begin
        for (int r1 = r0 + 1; r1 < 8; r1++) begin
          for (int r2 = r1 + 1; r2 < 8; r2++) begin
            if (count == k) begin
              column[r0] = 1'b1;
              column[r1] = 1'b1;
              column[r2] = 1'b1;
            end
            count++;
          end
        end
      end
    end else if (k < 64) begin
      for (int i = 0; i < 5; i++) begin
        column[(k - 56 + i) % 8] = 1'b1;
      end
    end else begin
      column[k - 64] = 1'b1;
    end
    return column;
  endfunction

  // code bits covered by syndrome bit r
  function automatic logic [71:0] hsiao_row(input int r);
    logic [71:0] row;
    logic [7:0] column;
    for (int k = 0; k < 72; k++) begin
      column = hsiao_column(k);
      row[k] = column[r % 8];
    end
    return row;
  endfunction

  // REPAIR ENTRY CODE
  // Hamming position of entry bit i, the i-th of 1..26 that is not a power of two
  function automatic logic [4:0] entry_position(input int i);
    int count;
    logic [4:0] position;
    count = 0;
    position = '0;
    for (int p = 1; p < 27; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == i) begin
          position = 5'(p);
        end
        count++;
      end
    end
    return position;
  endfunction

  // entry data bits covered by Hamming check bit r
  function automatic logic [20:0] entry_row(input int r);
    logic [20:0] row;
    logic [4:0] position;
    for (int i = 0; i < 21; i++) begin
      position = entry_position(i);
      row[i] = position[r % 5];
    end
    return row;
  endfunction

  // INDEX WIDTH
  function automatic int index_bits(input int width);
    int bits;
    bits = 1;
    while ((1 << bits) < width) begin
      bits++;
    end
    return bits;
  endfunction

endpackage
