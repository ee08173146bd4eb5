// Background scrubber with write-back, verify read and soft or hard classification.
module ocm_scrubber
  import ocm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        enable,
  input  logic [15:0]                 interval,
  input  logic                        hold,

  output logic                        scrub_req,
  output logic [3:0]                  scrub_op,
  output logic [1:0]                  scrub_bank,
  output logic [BANK_ADDR_BITS-1:0]   scrub_addr,
  output logic                        scrub_low,
  output logic                        scrub_count,
  input  logic                        scrub_accept,

  input  logic [NUM_BANKS-1:0]        engine_valid,
  input  logic                        engine_own,      // result belongs to this unit
  input  logic [NUM_BANKS-1:0]        engine_refused,
  input  logic [CODEWORDS-1:0][18:0]  engine_scrub,

  output logic [2:0]                  soft_add,
  output logic [2:0]                  hard_add,
  output logic                        hard_found,
  output logic [1:0]                  hard_bank,
  output logic [1:0]                  hard_group,
  output logic [COL_BITS-1:0]         hard_column
);

  typedef enum logic [2:0] {
    IDLE,
    READ_WAIT,
    WRITE_BACK,
    WRITE_BACK_WAIT,
    VERIFY,
    VERIFY_WAIT
  } state_e;

  localparam logic [15:0] MIN_INTERVAL = 16'd16;

  state_e                       state;
  logic [ADDR_BITS-1:0]         next_word;
  logic [ADDR_BITS-1:0]         word;
  logic [15:0]                  since;
  logic [CODEWORDS-1:0]         first_ce;
  logic [CODEWORDS-1:0][COL_BITS-1:0] first_column;

  // RESPONSE DECODE
  logic                 response;
  logic                 refused;
  logic [CODEWORDS-1:0] result_ce;
  logic [CODEWORDS-1:0] result_ue;

  assign response = engine_valid[word[1:0]] && engine_own;
  assign refused = engine_refused[word[1:0]];

  always_comb begin
    for (int c = 0; c < CODEWORDS; c++) begin
      result_ce[c] = engine_scrub[c][17];
      result_ue[c] = engine_scrub[c][18];
    end
  end

  // ISSUE
  // The interval compare is registered, so it looks one count ahead.
  logic        due;
  logic        start;
  logic [15:0] limit;

  assign limit = (interval < MIN_INTERVAL) ? MIN_INTERVAL : interval;
  assign start = state == IDLE && enable && !hold && due;

  always_comb begin
    scrub_req   = 1'b0;
    scrub_op    = OP_SCRUB_READ;
    scrub_bank  = word[1:0];
    scrub_addr  = {word[11:10], word[9:2]};
    scrub_low   = 1'b1;
    scrub_count = 1'b0;
    case (state)
      IDLE: begin
        scrub_req   = start;
        scrub_bank  = next_word[1:0];
        scrub_addr  = {next_word[11:10], next_word[9:2]};
        scrub_count = 1'b1;
      end
      WRITE_BACK: begin
        scrub_req = !hold;
        scrub_op  = OP_MERGE;
        scrub_low = 1'b0;
      end
      VERIFY: begin
        scrub_req = !hold;
      end
      default: ;
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      next_word <= '0;
      word      <= '0;
      since     <= '0;
      first_ce  <= '0;
      due       <= 1'b0;
    end else begin
      due <= !hold && !(start && scrub_accept) && (since == '1 || since + 1'b1 >= limit);

      if (hold)
        since <= '0;
      else if (start && scrub_accept)
        since <= 16'd1;
      else if (!(&since))
        since <= since + 1'b1;

      case (state)
        IDLE: begin
          if (start && scrub_accept) begin
            word      <= next_word;
            next_word <= next_word + 1'b1;
            state     <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (response) begin
            first_ce <= result_ce;
            if (!refused && !hold && !(|result_ue) && (|result_ce))
              state <= WRITE_BACK;
            else
              state <= IDLE;
          end
        end

        WRITE_BACK: begin
          if (hold)
            state <= IDLE;
          else if (scrub_accept)
            state <= WRITE_BACK_WAIT;
        end

        WRITE_BACK_WAIT: begin
          if (response)
            state <= (refused || hold) ? IDLE : VERIFY;
        end

        VERIFY: begin
          if (hold)
            state <= IDLE;
          else if (scrub_accept)
            state <= VERIFY_WAIT;
        end

        default: begin
          if (response)
            state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_WAIT)
      for (int c = 0; c < CODEWORDS; c++)
        first_column[c] <= engine_scrub[c][16:8];
  end

  // CLASSIFICATION
  // A codeword is hard when the verify read corrects the same physical column again.
  logic [CODEWORDS-1:0] is_hard;
  logic [CODEWORDS-1:0] is_soft;
  logic                 classify;

  assign classify = state == VERIFY_WAIT && response && !refused;

  logic [2:0]           hard_total;
  logic [2:0]           soft_total;

  always_comb begin
    hard_total = '0;
    soft_total = '0;
    for (int c = 0; c < CODEWORDS; c++) begin
      is_hard[c] = first_ce[c] && result_ce[c] && engine_scrub[c][16:8] == first_column[c];
      is_soft[c] = first_ce[c] && !is_hard[c];
      hard_total += 3'(is_hard[c]);
      soft_total += 3'(is_soft[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_add   <= '0;
      hard_add   <= '0;
      hard_found <= 1'b0;
    end else begin
      soft_add   <= classify ? soft_total : 3'd0;
      hard_add   <= classify ? hard_total : 3'd0;
      hard_found <= classify && (|is_hard);
    end
  end

  always_ff @(posedge clk) begin
    if (classify) begin
      hard_bank  <= word[1:0];
      hard_group <= word[11:10];
      for (int c = CODEWORDS - 1; c >= 0; c--)
        if (is_hard[c])
          hard_column <= first_column[c];
    end
  end

endmodule
