// Self-checking test of the repair entry code and the entry store.
module ocm_entry_tb;

  // ENTRY CODE UNDER TEST
  logic [20:0] code_entry;
  logic [26:0] code_stored;
  logic [26:0] corrupted;
  logic [20:0] checked_entry;
  logic [26:0] checked_flip;
  logic        checked_uncorrectable;

  ocm_entry_encode u_encode (
    .entry  (code_entry),
    .stored (code_stored)
  );

  ocm_entry_check u_check (
    .stored        (corrupted),
    .entry         (checked_entry),
    .flip          (checked_flip),
    .uncorrectable (checked_uncorrectable)
  );

  // STORE UNDER TEST
  logic             clk;
  logic             rst_n;
  logic             config_write;
  logic [1:0]       config_group;
  logic [20:0]      config_entry;
  logic             repair_write;
  logic [1:0]       repair_group;
  logic [20:0]      repair_entry;
  logic [3:0][20:0] entry;
  logic [3:0]       uncorrectable;

  ocm_entry_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .config_write  (config_write),
    .config_group  (config_group),
    .config_entry  (config_entry),
    .repair_write  (repair_write),
    .repair_group  (repair_group),
    .repair_entry  (repair_entry),
    .entry         (entry),
    .uncorrectable (uncorrectable)
  );

  int failures = 0;
  int checks = 0;

  task automatic expect_true(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 10) begin
        $display("mismatch: %s", what);
      end
    end
  endtask

  // REFERENCE CODE
  // Data bit i sits at the i-th Hamming position of 1..26 that is not a power of two;
  // check bit r covers the positions with bit r set, bit 26 makes the word's parity even.
  function automatic logic [26:0] reference_code(input logic [20:0] data);
    logic [4:0] check;
    int i;
    check = '0;
    i = 0;
    for (int position = 1; position <= 26; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int r = 0; r < 5; r++) begin
          if (((position >> r) & 1) == 1) begin
            check[r] = check[r] ^ data[i];
          end
        end
        i++;
      end
    end
    return {^{check, data}, check, data};
  endfunction

  // UPSETS IN THE STORE
  logic [26:0] upset_value;

  function automatic logic [26:0] stored_of(input int g);
    case (g)
      0:       return u_store.g_entry[0].stored;
      1:       return u_store.g_entry[1].stored;
      2:       return u_store.g_entry[2].stored;
      default: return u_store.g_entry[3].stored;
    endcase
  endfunction

  // Flips one stored bit between two clock edges.
  task automatic upset(input int g, input int bit_index);
    upset_value = stored_of(g) ^ (27'd1 << bit_index);
    case (g)
      0:       force u_store.g_entry[0].stored = upset_value;
      1:       force u_store.g_entry[1].stored = upset_value;
      2:       force u_store.g_entry[2].stored = upset_value;
      default: force u_store.g_entry[3].stored = upset_value;
    endcase
    #1;
    case (g)
      0:       release u_store.g_entry[0].stored;
      1:       release u_store.g_entry[1].stored;
      2:       release u_store.g_entry[2].stored;
      default: release u_store.g_entry[3].stored;
    endcase
  endtask

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // TESTS
  logic [20:0] samples [8];
  logic [20:0] value;
  logic [26:0] stored;

  initial begin
    rst_n = 1'b0;
    config_write = 1'b0;
    config_group = '0;
    config_entry = '0;
    repair_write = 1'b0;
    repair_group = '0;
    repair_entry = '0;
    code_entry = '0;
    corrupted = '0;

    samples[0] = 21'h000000;
    samples[1] = 21'h1fffff;
    samples[2] = 21'h0a5a5a;
    samples[3] = 21'h15a5a5;
    samples[4] = {1'b0, 1'b1, 9'd289, 1'b1, 9'd7};
    samples[5] = {1'b1, 1'b1, 9'd200, 1'b1, 9'd0};
    samples[6] = 21'h100001;
    samples[7] = 21'h0c0300;

    // clean, single and double errors of each sample
    for (int s = 0; s < 8; s++) begin
      code_entry = samples[s];
      #1;
      expect_true(code_stored == reference_code(samples[s]), $sformatf("check bits of %h", samples[s]));

      corrupted = code_stored;
      #1;
      expect_true(checked_entry == samples[s] && checked_flip == '0 && !checked_uncorrectable,
                  $sformatf("clean word %h", samples[s]));

      for (int a = 0; a < 27; a++) begin
        corrupted = code_stored ^ (27'd1 << a);
        #1;
        expect_true(checked_entry == samples[s] && checked_flip == (27'd1 << a) && !checked_uncorrectable,
                    $sformatf("single error at bit %0d of %h", a, samples[s]));
      end

      for (int a = 0; a < 27; a++) begin
        for (int b = a + 1; b < 27; b++) begin
          corrupted = code_stored ^ (27'd1 << a) ^ (27'd1 << b);
          #1;
          expect_true(checked_flip == '0 && checked_uncorrectable,
                      $sformatf("double error at bits %0d and %0d of %h", a, b, samples[s]));
        end
      end
    end

    // store: reset value
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int g = 0; g < 4; g++) begin
      expect_true(entry[g] == '0 && !uncorrectable[g], $sformatf("group %0d after reset", g));
    end
    expect_true(uncorrectable == 4'd0, "no entry error after reset");

    // store: config writes to each group
    for (int g = 0; g < 4; g++) begin
      @(negedge clk);
      config_write = 1'b1;
      config_group = 2'(g);
      config_entry = samples[g + 2];
      @(negedge clk);
      config_write = 1'b0;
    end
    for (int g = 0; g < 4; g++) begin
      expect_true(entry[g] == samples[g + 2], $sformatf("config write of group %0d", g));
    end

    // store: repair and config writes in one cycle, to other groups and to the same group
    @(negedge clk);
    repair_write = 1'b1;
    repair_group = 2'd1;
    repair_entry = samples[7];
    config_write = 1'b1;
    config_group = 2'd2;
    config_entry = samples[6];
    @(negedge clk);
    expect_true(entry[1] == samples[7] && entry[2] == samples[6], "repair and config write together");
    expect_true(entry[0] == samples[2] && entry[3] == samples[5], "other groups kept");
    repair_group = 2'd3;
    repair_entry = samples[0];
    config_group = 2'd3;
    config_entry = samples[1];
    @(negedge clk);
    repair_write = 1'b0;
    config_write = 1'b0;
    expect_true(entry[3] == samples[0], "repair wins over config write to one group");

    // store: entries hold without writes
    repeat (4) @(negedge clk);
    value = entry[1];
    expect_true(value == samples[7] && uncorrectable == 4'd0, "entries hold");

    // store: a single error in any stored bit is flipped back on the next edge
    for (int a = 0; a < 27; a++) begin
      @(negedge clk);
      stored = u_store.g_entry[2].stored;
      force u_store.g_entry[2].stored = stored ^ (27'd1 << a);
      #1;
      release u_store.g_entry[2].stored;
      #1;
      expect_true(entry[2] == samples[6] && !uncorrectable[2], $sformatf("corrected read, bit %0d", a));
      @(negedge clk);
      expect_true(u_store.g_entry[2].stored == stored, $sformatf("self-correction of bit %0d", a));
    end

    // store: a second upset after the first correction is corrected as well, in every group
    for (int g = 0; g < 4; g++) begin
      for (int a = 0; a < 27; a++) begin
        for (int b = 0; b < 27; b++) begin
          if (b != a) begin
            @(negedge clk);
            value = entry[g];
            expect_true(stored_of(g) == reference_code(value), $sformatf("group %0d stored word clean", g));
            upset(g, a);
            @(negedge clk);
            expect_true(stored_of(g) == reference_code(value), $sformatf("group %0d bit %0d corrected", g, a));
            upset(g, b);
            #1;
            expect_true(entry[g] == value && !uncorrectable[g],
                        $sformatf("group %0d bit %0d upset after bit %0d", g, b, a));
            @(negedge clk);
            expect_true(stored_of(g) == reference_code(value),
                        $sformatf("group %0d bit %0d corrected after bit %0d", g, b, a));
          end
        end
      end
    end

    // store: a double error stays until the entry is written
    @(negedge clk);
    stored = u_store.g_entry[0].stored;
    force u_store.g_entry[0].stored = stored ^ 27'h0000011;
    #1;
    release u_store.g_entry[0].stored;
    repeat (3) @(negedge clk);
    expect_true(u_store.g_entry[0].stored == (stored ^ 27'h0000011) && uncorrectable == 4'b0001,
                "double error held");
    config_write = 1'b1;
    config_group = 2'd0;
    config_entry = samples[2];
    @(negedge clk);
    config_write = 1'b0;
    expect_true(u_store.g_entry[0].stored == stored && uncorrectable == 4'd0, "double error cleared by write");

    // store: reset clears
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_true(entry == '0, "reset clears every entry");

    if (failures == 0) begin
      $display("ocm_entry_tb: %0d checks PASS", checks);
    end else begin
      $error("ocm_entry_tb: %0d of %0d checks FAIL", failures, checks);
    end
    $finish;
  end

endmodule
