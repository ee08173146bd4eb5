// Self-checking test of the error counters, logs and pulses, their clear and their saturation.
module ocm_error_log_tb;

  import ocm_pkg::*;

  // DESIGN UNDER TEST
  logic                                     clk = 1'b0;
  logic                                     rst = 1'b1;
  logic                                     clear_command = 1'b0;
  logic [NUM_BANKS-1:0]                     event_ce = '0;
  logic [NUM_BANKS-1:0]                     event_ue = '0;
  logic [NUM_BANKS-1:0]                     event_scrub = 4'b1010;
  logic [NUM_BANKS-1:0][BANK_ADDR_BITS-1:0] event_addr = {10'h3c1, 10'h2a7, 10'h155, 10'h0f3};
  logic [NUM_BANKS-1:0][1:0]                event_codeword = {2'd3, 2'd0, 2'd2, 2'd1};
  logic [NUM_BANKS-1:0][7:0]                event_syndrome = {8'h9e, 8'h41, 8'h2c, 8'hd7};
  logic [2:0]                               soft_add = '0;
  logic [2:0]                               hard_add = '0;
  logic                                     hard_found = 1'b0;
  logic [1:0]                               hard_bank = '0;
  logic [1:0]                               hard_group = '0;
  logic [COL_BITS-1:0]                      hard_column = '0;
  logic [31:0]                              ce_count;
  logic [31:0]                              ue_count;
  logic [31:0]                              soft_count;
  logic [31:0]                              hard_count;
  logic [31:0]                              last_err_addr;
  logic [31:0]                              last_err_synd;
  logic [31:0]                              hard_log;
  logic                                     err_ce;
  logic                                     err_ue;
  logic                                     err_repair;

  ocm_error_log u_log (
    .clk            (clk),
    .rst            (rst),
    .clear_command  (clear_command),
    .event_ce       (event_ce),
    .event_ue       (event_ue),
    .event_scrub    (event_scrub),
    .event_addr     (event_addr),
    .event_codeword (event_codeword),
    .event_syndrome (event_syndrome),
    .soft_add       (soft_add),
    .hard_add       (hard_add),
    .hard_found     (hard_found),
    .hard_bank      (hard_bank),
    .hard_group     (hard_group),
    .hard_column    (hard_column),
    .unrepairable   ('0),
    .entry_error    ('0),
    .ce_count       (ce_count),
    .ue_count       (ue_count),
    .soft_count     (soft_count),
    .hard_count     (hard_count),
    .last_err_addr  (last_err_addr),
    .last_err_synd  (last_err_synd),
    .hard_log       (hard_log),
    .err_ce         (err_ce),
    .err_ue         (err_ue),
    .err_repair     (err_repair)
  );

  // Inputs change while clk is low, and outputs are read there, after the edge that took them.
  task automatic run(input longint count);
    repeat (count) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
  endtask

  // CHECKS
  int failures = 0;
  int checks = 0;

  function automatic void expect_value(input logic [31:0] value, input logic [31:0] expected, input string what);
    checks++;
    if (value !== expected) begin
      failures++;
      $error("ocm_error_log_tb: %s is 0x%08h, expected 0x%08h", what, value, expected);
    end
  endfunction

  function automatic void expect_counts(input logic [31:0] ce, input logic [31:0] ue, input logic [31:0] soft_faults,
                                        input logic [31:0] hard_faults, input string when);
    expect_value(ce_count, ce, {"CE_COUNT ", when});
    expect_value(ue_count, ue, {"UE_COUNT ", when});
    expect_value(soft_count, soft_faults, {"SOFT_COUNT ", when});
    expect_value(hard_count, hard_faults, {"HARD_COUNT ", when});
  endfunction

  // bank -1 for an empty log
  function automatic void expect_last(input int bank, input bit ue, input string when);
    if (bank < 0) begin
      expect_value(last_err_addr, '0, {"LAST_ERR_ADDR ", when});
      expect_value(last_err_synd, '0, {"LAST_ERR_SYND ", when});
    end else begin
      expect_value(last_err_addr, {1'b1, 17'd0, ue, event_scrub[bank], event_addr[bank], 2'(bank)},
                   {"LAST_ERR_ADDR ", when});
      expect_value(last_err_synd, {16'd0, event_syndrome[bank], 6'd0, event_codeword[bank]},
                   {"LAST_ERR_SYND ", when});
    end
  endfunction

  function automatic void expect_hard_log(input bit valid, input int bank, input int group, input int column,
                                          input string when);
    expect_value(hard_log, valid ? {1'b1, 18'd0, 9'(column), 2'(group), 2'(bank)} : '0, {"HARD_LOG ", when});
  endfunction

  // err_ce and err_ue are high for one cycle after each edge at which their counter takes events, so the
  // value expected after an edge is whether the counter moved at the edge before. Only the first mismatch
  // of a call is reported.
  bit ce_counted = 1'b0;
  bit ue_counted = 1'b0;
  int ce_high = 0;
  int ue_high = 0;

  task automatic pulse_run(input int count, input string when);
    logic [31:0] ce_before;
    logic [31:0] ue_before;
    bit reported;
    reported = 1'b0;
    repeat (count) begin
      ce_before = ce_count;
      ue_before = ue_count;
      run(1);
      if ((err_ce !== ce_counted || err_ue !== ue_counted) && !reported) begin
        failures++;
        reported = 1'b1;
        $error("ocm_error_log_tb: err_ce %b err_ue %b %s, expected %b %b", err_ce, err_ue, when, ce_counted,
               ue_counted);
      end
      checks++;
      ce_high += int'(err_ce === 1'b1);
      ue_high += int'(err_ue === 1'b1);
      ce_counted = ce_count != ce_before;
      ue_counted = ue_count != ue_before;
    end
  endtask

  task automatic quiet();
    event_ce = '0;
    event_ue = '0;
    soft_add = '0;
    hard_add = '0;
    hard_found = 1'b0;
  endtask

  task automatic hard_fault(input int bank, input int group, input int column);
    hard_found = 1'b1;
    hard_bank = 2'(bank);
    hard_group = 2'(group);
    hard_column = COL_BITS'(column);
  endtask

  // SATURATION
  // Seven soft and seven hard faults a cycle reach 0xFFFFFFFC after 613,566,756 cycles. Four corrected and
  // four uncorrectable events a cycle reach it one cycle after 2**30 - 1 cycles of events, because their sums
  // are registered. The response block never flags one bank both ways, but the counters take the two
  // independently, so both run at the full rate together. No port loads a counter, so this part takes
  // about a minute.
  localparam longint FAULT_CYCLES = 64'hffff_ffff / 7;
  localparam longint EVENT_CYCLES = (64'd1 << 30) - 1;

  initial begin
    // RESET
    run(4);
    rst = 1'b0;
    run(2);
    expect_counts(0, 0, 0, 0, "after reset");
    expect_last(-1, 1'b0, "after reset");
    expect_hard_log(1'b0, 0, 0, 0, "after reset");

    // RECORDS BEFORE A CLEAR
    event_ce = 4'b0011;
    soft_add = 3'd2;
    run(3);
    quiet();
    event_ue = 4'b1000;
    hard_add = 3'd1;
    hard_fault(1, 2, 100);
    run(2);
    quiet();
    run(2);
    expect_counts(6, 2, 6, 2, "before a clear");
    expect_last(3, 1'b1, "before a clear");
    expect_hard_log(1'b1, 1, 2, 100, "before a clear");

    // CLEAR AGAINST EVENTS
    // The clear acts in the first cycle of the two-cycle pulse. What arrives in that cycle or the second is
    // kept. Of what arrived the cycle before, the corrected and uncorrectable events reach their counters at
    // the clear's edge through the registered sums and pulse after it, so they are kept too, while the soft
    // and hard counts and the hard fault log are cleared.
    event_ce = 4'b0100;
    soft_add = 3'd3;
    hard_add = 3'd1;
    hard_fault(3, 1, 200);
    run(1);
    clear_command = 1'b1;
    event_ce = 4'b0001;
    event_ue = 4'b0010;
    soft_add = 3'd1;
    hard_add = 3'd2;
    hard_fault(0, 3, PHYS_COLS - 1);
    run(1);
    expect_counts(1, 0, 1, 2, "at the clear");
    expect_last(1, 1'b1, "at the clear");
    expect_hard_log(1'b1, 0, 3, PHYS_COLS - 1, "at the clear");
    quiet();
    event_ce = 4'b1000;
    soft_add = 3'd5;
    run(1);
    expect_counts(2, 1, 6, 2, "in the second cycle of the clear pulse");
    expect_last(3, 1'b0, "in the second cycle of the clear pulse");
    clear_command = 1'b0;
    quiet();
    run(3);
    expect_counts(3, 1, 6, 2, "after events in the clear pulse");
    expect_last(3, 1'b0, "after events in the clear pulse");
    expect_hard_log(1'b1, 0, 3, PHYS_COLS - 1, "after events in the clear pulse");

    // CLEAR WITH EVENTS ONLY BEFORE IT
    // Events of the cycle before the clear are counted and logged after it, those of the cycle before that
    // are cleared.
    event_ue = 4'b0101;
    soft_add = 3'd4;
    hard_add = 3'd1;
    hard_fault(2, 0, 7);
    run(1);
    quiet();
    clear_command = 1'b1;
    run(2);
    clear_command = 1'b0;
    run(3);
    expect_counts(0, 2, 0, 0, "after a clear that follows events");
    expect_last(0, 1'b1, "after a clear that follows events");
    expect_hard_log(1'b0, 0, 0, 0, "after a clear that follows events");

    event_ce = 4'b0110;
    event_ue = 4'b1000;
    soft_add = 3'd2;
    hard_add = 3'd1;
    hard_fault(1, 3, 50);
    run(1);
    quiet();
    run(1);
    clear_command = 1'b1;
    run(2);
    clear_command = 1'b0;
    run(3);
    expect_counts(0, 0, 0, 0, "after a clear that follows events by two cycles");
    expect_last(-1, 1'b0, "after a clear that follows events by two cycles");
    expect_hard_log(1'b0, 0, 0, 0, "after a clear that follows events by two cycles");

    // ERROR PULSES
    rst = 1'b1;
    run(2);
    rst = 1'b0;
    run(2);
    pulse_run(4, "while idle");
    for (int n = 1; n <= NUM_BANKS; n++) begin
      int high;
      high = ce_high;
      event_ce = NUM_BANKS'((1 << n) - 1);
      pulse_run(1, $sformatf("with %0d corrected events in one cycle", n));
      quiet();
      pulse_run(4, $sformatf("after %0d corrected events in one cycle", n));
      expect_value(ce_high - high, 1, $sformatf("err_ce high cycles for %0d corrected events in one cycle", n));
    end

    begin
      int high;
      high = ce_high;
      event_ce = 4'b0100;
      pulse_run(1, "with events in consecutive cycles");
      event_ce = 4'b1111;
      pulse_run(1, "with events in consecutive cycles");
      event_ce = 4'b1001;
      pulse_run(1, "with events in consecutive cycles");
      quiet();
      pulse_run(4, "after events in consecutive cycles");
      expect_value(ce_high - high, 3, "err_ce high cycles for events in three consecutive cycles");
    end

    begin
      int high;
      high = ue_high;
      event_ue = '1;
      pulse_run(600, "with four uncorrectable events in every cycle");
      quiet();
      pulse_run(4, "after four uncorrectable events in every cycle");
      expect_value(ue_high - high, 600, "err_ue high cycles for 600 cycles of uncorrectable events");
    end

    event_ce = 4'b0101;
    event_ue = 4'b1010;
    pulse_run(1, "with corrected and uncorrectable events in one cycle");
    quiet();
    pulse_run(4, "after corrected and uncorrectable events in one cycle");
    expect_counts(19, 2402, 0, 0, "after the pulse patterns");

    if (failures != 0) begin
      $display("ocm_error_log_tb: %0d of %0d checks failed before the saturation run", failures, checks);
      $display("ocm_error_log_tb: FAIL");
      $finish;
    end

    // SATURATION
    rst = 1'b1;
    run(2);
    rst = 1'b0;
    event_ce = '1;
    event_ue = '1;
    soft_add = 3'd7;
    hard_add = 3'd7;
    run(FAULT_CYCLES);
    expect_counts(32'(4 * (FAULT_CYCLES - 1)), 32'(4 * (FAULT_CYCLES - 1)), 32'hffff_fffc, 32'hffff_fffc,
                  "one cycle before the fault counts saturate");
    run(1);
    expect_value(soft_count, '1, "SOFT_COUNT at saturation");
    expect_value(hard_count, '1, "HARD_COUNT at saturation");
    run(EVENT_CYCLES - FAULT_CYCLES);
    expect_counts(32'hffff_fffc, 32'hffff_fffc, '1, '1, "one cycle before the event counts saturate");
    run(1);
    expect_counts('1, '1, '1, '1, "at saturation");
    run(16);
    expect_counts('1, '1, '1, '1, "with more events at saturation");
    $display("ocm_error_log_tb: every counter saturated after %0d cycles of events", EVENT_CYCLES + 2);

    // CLEAR AT SATURATION
    // The four events of each kind in the cycle before the clear count after it.
    clear_command = 1'b1;
    event_ce = 4'b0011;
    event_ue = 4'b0100;
    soft_add = 3'd3;
    hard_add = 3'd1;
    hard_fault(2, 1, 33);
    run(1);
    expect_counts(4, 4, 3, 1, "at a clear from saturation");
    expect_last(2, 1'b1, "at a clear from saturation");
    expect_hard_log(1'b1, 2, 1, 33, "at a clear from saturation");
    quiet();
    run(1);
    clear_command = 1'b0;
    run(4);
    expect_counts(6, 5, 3, 1, "after a clear from saturation");
    expect_last(2, 1'b1, "after a clear from saturation");

    // RESULT
    if (failures == 0) begin
      $display("ocm_error_log_tb: %0d checks PASS", checks);
    end else begin
      $error("ocm_error_log_tb: %0d of %0d checks failed", failures, checks);
      $display("ocm_error_log_tb: FAIL");
    end
    $finish;
  end

endmodule
