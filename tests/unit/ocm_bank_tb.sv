// Self-checking test of the bank partition's port contract.
`timescale 1ns/1ps

module ocm_bank_tb;

  import ocm_pkg::*;

  localparam realtime HALF_PERIOD = 0.469ns;
  localparam int      ANSWER_EDGES = 4;     // load edge to the edge that samples the response
  localparam int      WATCHDOG_EDGES = 20000;

  // CLOCK
  logic clk = 1'b0;
  longint edge_count = 0;

  initial
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
    end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // DESIGN UNDER TEST
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [3:0]   req_op = '0;
  logic [9:0]   req_addr = '0;
  logic [31:0]  req_be = '0;
  logic [255:0] req_wdata = '0;
  logic         rsp_valid;
  logic [255:0] rsp_rdata;
  logic [17:0]  rsp_status;
  logic         rsp_entry_error;
  logic [3:0]   scan_out;

  ocm_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_addr        (req_addr),
    .req_be          (req_be),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .rsp_status      (rsp_status),
    .rsp_entry_error (rsp_entry_error),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out)
  );

  // RESULT TALLY
  int failures = 0;
  int checks = 0;
  int answered = 0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20)
        $display("ERROR: edge %0d: %s", edge_count, what);
    end
  endfunction

  // EXPECTED RESPONSES
  typedef struct {
    longint       sample_edge;
    bit [3:0]     op;
    bit [255:0]   rdata;
    bit [17:0]    status;
  } answer_t;

  answer_t expected [$];
  longint  reset_edge = -1;     // last edge that sampled rst_n low
  bit      judging = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_edge = edge_count;

  // Outputs are read at the falling edge, where they hold what the next rising edge samples.
  always @(negedge clk) begin
    if (judging) begin
      if (reset_edge == edge_count) begin
        check(rsp_valid === 1'b0, "rsp_valid high while rst_n is low");
        check(rsp_entry_error === 1'b0, "rsp_entry_error high while rst_n is low");
      end
      check(rsp_entry_error === 1'b0, "rsp_entry_error high with no entry upset");

      // Operations still in the pipeline when rst_n arrives are cleared.
      while (expected.size() != 0 && reset_edge >= 0 && expected[0].sample_edge > reset_edge
             && expected[0].sample_edge - ANSWER_EDGES <= reset_edge + 1)
        void'(expected.pop_front());

      if (expected.size() != 0 && expected[0].sample_edge == edge_count + 1) begin
        answer_t answer;
        answer = expected.pop_front();
        check(rsp_valid === 1'b1, $sformatf("no response to op %0d loaded at edge %0d", answer.op,
                                            answer.sample_edge - ANSWER_EDGES));
        if (rsp_valid === 1'b1) begin
          answered++;
          check(rsp_rdata === answer.rdata, $sformatf("op %0d answered data %h, expected %h", answer.op, rsp_rdata,
                                                      answer.rdata));
          check(rsp_status === answer.status, $sformatf("op %0d answered status %h, expected %h", answer.op,
                                                        rsp_status, answer.status));
        end
      end else begin
        check(rsp_valid === 1'b0, "rsp_valid high with no operation to answer");
      end
    end
  end

  // OPERATIONS
  // An operation is presented at a falling edge and loaded at the next rising edge, so calls in
  // a row load one operation per cycle. idle() takes the request away.
  task automatic issue(input bit [3:0] op, input bit [9:0] addr, input bit [31:0] be, input bit [255:0] wdata,
                       input bit [255:0] rdata, input bit [17:0] status);
    answer_t answer;
    @(negedge clk);
    req_valid = 1'b1;
    req_op = op;
    req_addr = addr;
    req_be = be;
    req_wdata = wdata;
    answer.sample_edge = edge_count + 1 + ANSWER_EDGES;
    answer.op = op;
    answer.rdata = rdata;
    answer.status = status;
    expected.push_back(answer);
    @(posedge clk);
  endtask

  task automatic idle(input int cycles);
    @(negedge clk);
    req_valid = 1'b0;
    req_op = '0;
    req_be = '0;
    req_wdata = '0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  // One cycle with req_valid low while req_op and req_addr still read an operation. The
  // crossbar's request register keeps its last request in the same way.
  task automatic idle_reading(input bit [3:0] op, input bit [9:0] addr);
    @(negedge clk);
    req_valid = 1'b0;
    req_op = op;
    req_addr = addr;
    req_be = '0;
    req_wdata = '0;
  endtask

  task automatic drain();
    idle(1);
    while (expected.size() != 0)
      @(negedge clk);
    idle(2);
  endtask

  function automatic bit [255:0] random_word();
    bit [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom();
    return word;
  endfunction

  function automatic bit [255:0] merged(input bit [255:0] old_word, input bit [31:0] be, input bit [255:0] wdata);
    bit [255:0] word;
    word = old_word;
    for (int i = 0; i < 32; i++)
      if (be[i])
        word[8 * i +: 8] = wdata[8 * i +: 8];
    return word;
  endfunction

  // STORED WORDS
  bit [255:0] word_of [1024];

  task automatic write_word(input bit [9:0] addr, input bit [255:0] data);
    issue(OP_WRITE, addr, '0, data, '0, '0);
    word_of[addr] = data;
  endtask

  task automatic read_word(input bit [9:0] addr);
    issue(OP_READ, addr, $urandom(), random_word(), word_of[addr], '0);
  endtask

  // A pulse of rst_n, sampled low at exactly one edge.
  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    // No operation for two cycles after the reset, as the top keeps it.
    idle(3);
  endtask

  // CODE AND STEERING
  bit [7:0] code_column [72];   // H-matrix column of each code bit

  function automatic void build_code();
    int n;
    n = 0;
    for (int r0 = 0; r0 < 8; r0++)
      for (int r1 = r0 + 1; r1 < 8; r1++)
        for (int r2 = r1 + 1; r2 < 8; r2++) begin
          code_column[n] = 8'((1 << r0) | (1 << r1) | (1 << r2));
          n++;
        end
    for (int i = 0; i < 8; i++) begin
      code_column[56 + i] = '0;
      for (int j = 0; j < 5; j++)
        code_column[56 + i][(i + j) % 8] = 1'b1;
    end
    for (int r = 0; r < 8; r++)
      code_column[64 + r] = 8'(1 << r);
  endfunction

  function automatic bit [7:0] syndrome_of(input bit [71:0] code);
    bit [7:0] syndrome;
    syndrome = '0;
    for (int k = 0; k < 72; k++)
      if (code[k])
        syndrome = syndrome ^ code_column[k];
    return syndrome;
  endfunction

  function automatic int physical_column(input int logical, input bit [20:0] entry);
    int column;
    column = logical;
    if (entry[9] && int'(entry[8:0]) <= column)
      column++;
    if (entry[19] && int'(entry[18:10]) <= column)
      column++;
    return column;
  endfunction

  // Columns that no logical column uses are written with zero.
  function automatic bit [289:0] row_under(input bit [255:0] data, input bit [20:0] entry);
    bit [289:0] row;
    row = '0;
    for (int c = 0; c < 4; c++) begin
      bit [71:0] code;
      code = {8'd0, data[64 * c +: 64]};
      code[71:64] = syndrome_of(code);
      for (int k = 0; k < 72; k++)
        row[physical_column(4 * k + c, entry)] = code[k];
    end
    return row;
  endfunction

  function automatic void read_through(input bit [289:0] row, input bit [20:0] entry, output bit [255:0] data,
                                       output bit [17:0] status);
    bit [7:0] syndrome [4];
    status = '0;
    for (int c = 0; c < 4; c++) begin
      bit [71:0] code;
      int        flipped;
      for (int k = 0; k < 72; k++)
        code[k] = row[physical_column(4 * k + c, entry)];
      syndrome[c] = syndrome_of(code);
      flipped = -1;
      for (int k = 0; k < 72; k++)
        if (code_column[k] == syndrome[c])
          flipped = k;
      if (syndrome[c] != 0 && flipped >= 0) begin
        status[c] = 1'b1;
        if (flipped < 64)
          code[flipped] = ~code[flipped];
      end else if (syndrome[c] != 0) begin
        status[4 + c] = 1'b1;
      end
      data[64 * c +: 64] = code[63:0];
    end
    for (int c = 3; c >= 0; c--)
      if (status[c] || status[4 + c]) begin
        status[9:8] = 2'(c);
        status[17:10] = syndrome[c];
      end
  endfunction

  // ENTRIES AND REPAIR
  function automatic bit [20:0] make_entry(input int fail0, input bit valid0, input int fail1, input bit valid1,
                                           input bit unrepairable);
    return {unrepairable, valid1, 9'(fail1), valid0, 9'(fail0)};
  endfunction

  task automatic set_entry(input bit [1:0] group, input bit [20:0] entry);
    issue(OP_CFG_WRITE, {group, 8'd0}, '0, 256'(entry), '0, '0);
    idle(5);
  endtask

  // Two stuck columns of a row group, caught by a BIST write and read of zeros. The idle
  // cycles let the read reach the fail vector before a repair.
  task automatic fail_columns(input bit [9:0] addr, input int column0, input int column1);
    ocm_fault_pkg::ocm_fault::set_stuck(0, int'(addr[9:8]), column0, 1'b1);
    ocm_fault_pkg::ocm_fault::set_stuck(0, int'(addr[9:8]), column1, 1'b1);
    issue(OP_BIST_WRITE, addr, '0, '0, '0, '0);
    issue(OP_BIST_READ, addr, '0, '0, '0, 18'd1);
    idle(8);
    ocm_fault_pkg::ocm_fault::clear_all_stuck();
  endtask

  // A merge loaded at t, a config write or repair of its row group at t + gap, then reads of
  // the row through the new entry and through the old one again. The write-back must go out
  // under the entry that the merge read with.
  task automatic merge_before_entry(input bit [9:0] addr, input bit [20:0] old_entry, input bit [20:0] new_entry,
                                    input int gap, input bit by_repair);
    bit [31:0]  be;
    bit [255:0] data;
    bit [255:0] read_data;
    bit [17:0]  read_status;

    set_entry(addr[9:8], old_entry);
    write_word(addr, random_word());
    idle(2);

    be = $urandom() & 32'h7fff_fffe;
    data = random_word();
    issue(OP_MERGE, addr, be, data, '0, '0);
    word_of[addr] = merged(word_of[addr], be, data);
    if (gap > 1)
      idle(gap - 1);
    if (by_repair)
      issue(OP_REPAIR, {addr[9:8], 8'd0}, '0, '0, '0, '0);
    else
      issue(OP_CFG_WRITE, {addr[9:8], 8'd0}, '0, 256'(new_entry), '0, '0);
    idle(5);

    read_through(row_under(word_of[addr], old_entry), new_entry, read_data, read_status);
    issue(OP_READ, addr, '0, '0, read_data, read_status);
    drain();
    set_entry(addr[9:8], old_entry);
    read_word(addr);
    drain();
  endtask

  // TESTS
  initial begin
    bit [255:0] data;
    bit [20:0]  entry;
    bit [9:0]   addr;

    build_code();

    // reset, and nothing answered before a request
    idle(2);
    judging = 1'b1;
    idle(4);
    rst_n = 1'b1;
    idle(12);
    check(answered == 0 && expected.size() == 0, "response before the first request");

    // full writes and reads of every row group, back to back
    for (int g = 0; g < 4; g++)
      for (int r = 0; r < 4; r++)
        write_word(10'(256 * g + 17 * r), random_word());
    for (int g = 0; g < 4; g++)
      for (int r = 0; r < 4; r++)
        read_word(10'(256 * g + 17 * r));
    drain();

    // merge writes, one slot held after each, then a read of the merged row
    for (int i = 0; i < 6; i++) begin
      bit [31:0] be;
      addr = 10'(256 * (i % 4) + 17 * (i % 3));
      be = (i == 0) ? 32'h0 : $urandom();
      data = random_word();
      issue(OP_MERGE, addr, be, data, '0, '0);
      word_of[addr] = merged(word_of[addr], be, data);
      idle(4);
      read_word(addr);
    end
    drain();

    // scrub read of a clean word, BIST write and read of zeros, reserved codes
    issue(OP_SCRUB_READ, 10'd17, '0, '0, '0, '0);
    issue(OP_BIST_WRITE, 10'h2ff, '0, '0, '0, '0);
    word_of[10'h2ff] = '0;
    issue(OP_BIST_READ, 10'h2ff, '0, '0, '0, '0);
    read_word(10'h2ff);
    for (int code = 9; code < 16; code++)
      issue(4'(code), 10'(code), '1, random_word(), '0, '0);
    drain();

    // config write and read of an entry with two failed columns, then data through the spares
    entry = {1'b0, 1'b1, 9'd200, 1'b1, 9'd7};
    issue(OP_CFG_WRITE, 10'h300, '0, 256'(entry), '0, '0);
    idle(5);
    issue(OP_CFG_READ, 10'h300, '0, '0, 256'(entry), '0);
    for (int r = 0; r < 4; r++)
      write_word(10'(10'h300 + 5 * r), random_word());
    for (int r = 0; r < 4; r++)
      read_word(10'(10'h300 + 5 * r));
    drain();

    // repair of a row group whose BIST reads all matched clears its entry
    issue(OP_BIST_WRITE, 10'h305, '0, '0, '0, '0);
    issue(OP_BIST_READ, 10'h305, '0, '0, '0, '0);
    idle(8);
    issue(OP_REPAIR, 10'h300, '0, '0, '0, '0);
    idle(5);
    issue(OP_CFG_READ, 10'h300, '0, '0, '0, '0);
    drain();

    // rst_n between the read and the write-back of a merge drops the write-back
    for (int shift = 0; shift < 2; shift++) begin
      addr = 10'(40 + shift);
      write_word(addr, random_word());
      drain();
      issue(OP_MERGE, addr, 32'hffff_0000, random_word(), '0, '0);
      // The merge is loaded at edge t, and rst_n is sampled low at t + 2 or t + 3.
      idle(1 + shift);
      pulse_reset();
      drain();
      read_word(addr);
      drain();
    end

    // reset while idle, then every operation of a long stream answered once
    pulse_reset();
    idle(8);
    for (int i = 0; i < 40; i++)
      read_word(10'(40 + i % 2));
    drain();

    // config read loaded one to three edges before a config write of its row group
    for (int lead = 1; lead <= 3; lead++) begin
      bit [1:0]  group;
      bit [20:0] old_entry;
      bit [20:0] new_entry;
      group = 2'(lead);
      old_entry = make_entry(3 * lead, 1'b1, 210 + lead, 1'b1, 1'b0);
      new_entry = make_entry(40 + lead, 1'b1, 288, 1'b1, 1'b1);
      set_entry(group, old_entry);
      issue(OP_CFG_READ, {group, 8'd0}, '0, '0, 256'(old_entry), '0);
      if (lead > 1)
        idle(lead - 1);
      set_entry(group, new_entry);
      issue(OP_CFG_READ, {group, 8'd0}, '0, '0, 256'(new_entry), '0);
      drain();
    end

    // repair loaded one to three edges after another finds the fail vector cleared
    for (int gap = 1; gap <= 3; gap++) begin
      int column;
      column = 13 + 60 * gap;
      set_entry(2'd2, make_entry(50, 1'b1, 100, 1'b1, 1'b0));
      fail_columns(10'h140 + 10'(gap), column, 200);
      issue(OP_REPAIR, 10'h100, '0, '0, '0, '0);
      if (gap > 1)
        idle(gap - 1);
      issue(OP_REPAIR, 10'h200, '0, '0, '0, '0);
      idle(5);
      issue(OP_CFG_READ, 10'h100, '0, '0, 256'(make_entry(column, 1'b1, 200, 1'b1, 1'b0)), '0);
      issue(OP_CFG_READ, 10'h200, '0, '0, '0, '0);
      drain();
    end

    // config write one to three edges after a merge of its row group
    begin
      bit [20:0] old_entries [4];
      bit [20:0] new_entries [4];
      old_entries[0] = make_entry(0, 1'b0, 0, 1'b0, 1'b0);
      new_entries[0] = make_entry(5, 1'b1, 0, 1'b0, 1'b0);
      old_entries[1] = make_entry(7, 1'b1, 200, 1'b1, 1'b0);
      new_entries[1] = make_entry(0, 1'b0, 0, 1'b0, 1'b0);
      old_entries[2] = make_entry(100, 1'b1, 0, 1'b0, 1'b0);
      new_entries[2] = make_entry(50, 1'b1, 260, 1'b1, 1'b1);
      old_entries[3] = make_entry(288, 1'b1, 0, 1'b0, 1'b0);
      new_entries[3] = make_entry(0, 1'b1, 289, 1'b1, 1'b0);
      for (int gap = 1; gap <= 3; gap++)
        for (int pair = 0; pair < 4; pair++)
          merge_before_entry({2'(pair), 8'(16 * gap + pair)}, old_entries[pair], new_entries[pair], gap, 1'b0);
    end

    // repair one to three edges after a merge of its row group, from columns failed in the next group
    for (int gap = 1; gap <= 3; gap++) begin
      bit [1:0] group;
      int       column0;
      int       column1;
      group = 2'(gap);
      column0 = 30 * gap;
      column1 = 95 * gap;
      fail_columns({2'(gap + 1), 8'd9}, column0, column1);
      merge_before_entry({group, 8'(80 + gap)}, make_entry(64, 1'b1, 0, 1'b0, 1'b0),
                         make_entry(column0, 1'b1, column1, 1'b1, 1'b0), gap, 1'b1);
    end

    // repair one or two edges after an idle cycle whose req_op reads OP_REPAIR
    for (int gap = 1; gap <= 2; gap++) begin
      bit [20:0] kept;
      int        column0;
      int        column1;
      kept = make_entry(9 * gap, 1'b1, 0, 1'b0, 1'b0);
      column0 = 20 * gap + 1;
      column1 = 200 + 89 * (gap - 1);
      set_entry(2'd0, kept);
      fail_columns(10'h380 + 10'(gap), column0, column1);
      idle_reading(OP_REPAIR, 10'h000);
      if (gap > 1)
        idle(gap - 1);
      issue(OP_REPAIR, 10'h300, '0, '0, '0, '0);
      idle(5);
      issue(OP_CFG_READ, 10'h300, '0, '0, 256'(make_entry(column0, 1'b1, column1, 1'b1, 1'b0)), '0);
      issue(OP_CFG_READ, 10'h000, '0, '0, 256'(kept), '0);
      drain();
    end

    judging = 1'b0;
    check(answered > 100, $sformatf("only %0d responses", answered));
    $display("ocm_bank_tb: %0d checks, %0d responses", checks, answered);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("ocm_bank_tb: %0d of %0d checks failed", failures, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (edge_count >= WATCHDOG_EDGES);
    $error("ocm_bank_tb: still running after %0d edges", WATCHDOG_EDGES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
