// Error counters, last error and hard fault logs, and the error outputs.
module ocm_error_log
  import ocm_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       clear_command,    // aclk pulse from COMMAND bit 2

  input  logic [NUM_BANKS-1:0]                       event_ce,
  input  logic [NUM_BANKS-1:0]                       event_ue,
  input  logic [NUM_BANKS-1:0]                       event_scrub,
  input  logic [NUM_BANKS-1:0][BANK_ADDR_BITS-1:0]   event_addr,
  input  logic [NUM_BANKS-1:0][1:0]                  event_codeword,
  input  logic [NUM_BANKS-1:0][7:0]                  event_syndrome,

  input  logic [2:0]                                 soft_add,
  input  logic [2:0]                                 hard_add,
  input  logic                                       hard_found,
  input  logic [1:0]                                 hard_bank,
  input  logic [1:0]                                 hard_group,
  input  logic [COL_BITS-1:0]                        hard_column,

  input  logic [NUM_BANKS*GROUPS-1:0]                unrepairable,
  input  logic [NUM_BANKS-1:0]                       entry_error,

  output logic [31:0]                                ce_count,
  output logic [31:0]                                ue_count,
  output logic [31:0]                                soft_count,
  output logic [31:0]                                hard_count,
  output logic [31:0]                                last_err_addr,
  output logic [31:0]                                last_err_synd,
  output logic [31:0]                                hard_log,

  output logic                                       err_ce,
  output logic                                       err_ue,
  output logic                                       err_repair
);

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [2:0] add);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(add);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  function automatic logic [2:0] ones(input logic [NUM_BANKS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      total += 3'(bits[b]);
    return total;
  endfunction

  // CLEAR BY COMMAND
  // The aclk pulse lasts two clk cycles, and only its first clears, so that an event in the second is kept. The
  // previous value resets to one, so a pulse already high when reset ends is not taken. An event in the cycle of the
  // clear is counted and logged after it.
  logic clear_previous;
  logic clear;

  always_ff @(posedge clk) begin
    if (rst)
      clear_previous <= 1'b1;
    else
      clear_previous <= clear_command;
  end

  assign clear = clear_command && !clear_previous;

  // COUNTERS
  // The event sums are registered ahead of the 32-bit adders. A clear loads each counter with the sum that it would
  // have added, so the events that reach the adders at the clear's edge count after it, as the scrubber's soft and
  // hard counts do. The clear selects after the adders, since the command arrives from aclk late in the cycle.
  logic [2:0] ce_events;
  logic [2:0] ue_events;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_events <= '0;
      ue_events <= '0;
    end else begin
      ce_events <= ones(event_ce);
      ue_events <= ones(event_ue);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_count   <= '0;
      ue_count   <= '0;
      soft_count <= '0;
      hard_count <= '0;
    end else begin
      ce_count   <= clear ? 32'(ce_events) : saturating_add(ce_count, ce_events);
      ue_count   <= clear ? 32'(ue_events) : saturating_add(ue_count, ue_events);
      soft_count <= clear ? 32'(soft_add) : saturating_add(soft_count, soft_add);
      hard_count <= clear ? 32'(hard_add) : saturating_add(hard_count, hard_add);
    end
  end

  // LAST ERROR
  // With several events in one cycle the log keeps an uncorrectable one, lowest bank first. The event logged at the
  // edge before a clear is still in the sums that the counters take at the clear, so the clear keeps it in the log.
  logic                 any_event;
  logic                 logged_last;
  logic [1:0]           chosen;
  logic [NUM_BANKS-1:0] candidates;

  assign any_event = |(event_ce | event_ue);
  assign logged_last = |{ce_events, ue_events};
  assign candidates = (|event_ue) ? event_ue : event_ce;

  always_comb begin
    chosen = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--)
      if (candidates[b])
        chosen = 2'(b);
  end

  logic                      last_valid;
  logic                      last_ue;
  logic                      last_scrub;
  logic [ADDR_BITS-1:0]      last_addr;
  logic [1:0]                last_codeword;
  logic [7:0]                last_syndrome;
  logic                      hard_valid;
  logic [1:0]                hard_log_bank;
  logic [1:0]                hard_log_group;
  logic [COL_BITS-1:0]       hard_log_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid      <= 1'b0;
      last_ue         <= 1'b0;
      last_scrub      <= 1'b0;
      last_addr       <= '0;
      last_codeword   <= '0;
      last_syndrome   <= '0;
      hard_valid      <= 1'b0;
      hard_log_bank   <= '0;
      hard_log_group  <= '0;
      hard_log_column <= '0;
    end else begin
      if (any_event) begin
        last_valid    <= 1'b1;
        last_ue       <= event_ue[chosen];
        last_scrub    <= event_scrub[chosen];
        last_addr     <= {event_addr[chosen], chosen};
        last_codeword <= event_codeword[chosen];
        last_syndrome <= event_syndrome[chosen];
      end else if (clear && !logged_last) begin
        last_valid    <= 1'b0;
        last_ue       <= 1'b0;
        last_scrub    <= 1'b0;
        last_addr     <= '0;
        last_codeword <= '0;
        last_syndrome <= '0;
      end
      if (hard_found) begin
        hard_valid      <= 1'b1;
        hard_log_bank   <= hard_bank;
        hard_log_group  <= hard_group;
        hard_log_column <= hard_column;
      end else if (clear) begin
        hard_valid      <= 1'b0;
        hard_log_bank   <= '0;
        hard_log_group  <= '0;
        hard_log_column <= '0;
      end
    end
  end

  assign last_err_addr = {last_valid, 17'd0, last_ue, last_scrub, last_addr};
  assign last_err_synd = {16'd0, last_syndrome, 6'd0, last_codeword};
  assign hard_log = {hard_valid, 18'd0, hard_log_column, hard_log_group, hard_log_bank};

  // ERROR PULSES
  // One high cycle for each cycle with events, a cycle after the counters take them.
  logic ce_seen;
  logic ue_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_seen    <= 1'b0;
      ue_seen    <= 1'b0;
      err_ce     <= 1'b0;
      err_ue     <= 1'b0;
      err_repair <= 1'b0;
    end else begin
      ce_seen    <= ce_events != '0;
      ue_seen    <= ue_events != '0;
      err_ce     <= ce_seen;
      err_ue     <= ue_seen;
      err_repair <= (|unrepairable) || (|entry_error);
    end
  end

endmodule
