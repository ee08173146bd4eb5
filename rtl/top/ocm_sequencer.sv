// March LR, repair allocation, restore and zero fill, and the memory open state.
module ocm_sequencer
  import ocm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         bist_command,       // aclk pulse
  input  logic                         restore_command,    // aclk pulse
  input  logic                         contents_valid,
  input  logic                         drained,

  output logic                         seq_req,
  output logic                         seq_busy,
  output logic [3:0]                   seq_op,
  output logic [BANK_ADDR_BITS-1:0]    seq_addr,
  output logic                         seq_pattern,
  input  logic                         seq_accept,

  input  logic [NUM_BANKS-1:0]         engine_valid,
  input  logic                         engine_own,      // result belongs to this unit
  input  logic [NUM_BANKS-1:0]         engine_flag,

  input  logic                         entry_written,
  input  logic [1:0]                   entry_bank,
  input  logic [1:0]                   entry_group,
  input  logic                         entry_unrepairable,

  output logic                         open,
  output logic                         open_next,
  output logic                         bist_running,
  output logic                         bist_done,
  output logic                         restore_running,
  output logic [NUM_BANKS*GROUPS-1:0]  unrepairable
);

  typedef enum logic [2:0] {
    IDLE,
    BIST_DRAIN,
    MARCH,
    SETTLE,
    REPAIR,
    REPAIR_WAIT,
    FILL,
    FILL_DRAIN
  } state_e;

  localparam int ELEMENTS      = 6;
  localparam int SETTLE_CYCLES = 8;

  // MARCH LR ELEMENTS
  // {r0,w1} runs down the rows, every other element up.
  function automatic logic [2:0] march_step(input logic [2:0] element, input logic [2:0] step);
    logic last_step;
    logic read;
    logic pattern;
    case (element)
      3'd0: {last_step, read, pattern} = 3'b100;
      3'd1: {last_step, read, pattern} = (step == 3'd0) ? 3'b010 : 3'b101;
      3'd2: begin
        case (step)
          3'd0:    {last_step, read, pattern} = 3'b011;
          3'd1:    {last_step, read, pattern} = 3'b000;
          3'd2:    {last_step, read, pattern} = 3'b010;
          3'd3:    {last_step, read, pattern} = 3'b010;
          default: {last_step, read, pattern} = 3'b101;
        endcase
      end
      3'd3: {last_step, read, pattern} = (step == 3'd0) ? 3'b011 : 3'b100;
      3'd4: begin
        case (step)
          3'd0:    {last_step, read, pattern} = 3'b010;
          3'd1:    {last_step, read, pattern} = 3'b001;
          3'd2:    {last_step, read, pattern} = 3'b011;
          3'd3:    {last_step, read, pattern} = 3'b011;
          default: {last_step, read, pattern} = 3'b100;
        endcase
      end
      default: {last_step, read, pattern} = 3'b110;
    endcase
    return {last_step, read, pattern};
  endfunction

  // COMMAND EDGES
  // The previous values reset to one, so a pulse already high when reset ends is not taken.
  logic bist_previous;
  logic restore_previous;
  logic bist_start;
  logic restore_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_previous    <= 1'b1;
      restore_previous <= 1'b1;
    end else begin
      bist_previous    <= bist_command;
      restore_previous <= restore_command;
    end
  end

  assign bist_start = bist_command && !bist_previous;
  assign restore_start = restore_command && !restore_previous;

  // STATE
  state_e     state;
  logic [1:0] group;
  logic [2:0] element;
  logic [2:0] step;
  logic [7:0] row;
  logic [9:0] fill_addr;
  logic [3:0] settle_count;

  logic       last_step;
  logic       step_read;
  logic       step_pattern;
  logic       down;
  logic       last_row;

  assign {last_step, step_read, step_pattern} = march_step(element, step);
  assign down = element == 3'd1;
  assign last_row = down ? (row == 8'd0) : (row == 8'd255);

  logic sequencer_response;

  assign sequencer_response = (|engine_valid) && engine_own;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      open         <= 1'b0;
      bist_done    <= 1'b0;
      unrepairable <= '0;
      group        <= '0;
      element      <= '0;
      step         <= '0;
      row          <= '0;
      fill_addr    <= '0;
      settle_count <= '0;
    end else begin
      open <= open_next;

      case (state)
        IDLE: begin
          if (bist_start) begin
            bist_done    <= 1'b0;
            unrepairable <= '0;
            state        <= BIST_DRAIN;
          end else if (restore_start && !open) begin
            bist_done <= 1'b0;
            if (!contents_valid)
              state <= FILL_DRAIN;
          end
        end

        BIST_DRAIN: begin
          group   <= '0;
          element <= '0;
          step    <= '0;
          row     <= '0;
          if (drained)
            state <= MARCH;
        end

        MARCH: begin
          if (seq_accept) begin
            if (!last_step) begin
              step <= step + 1'b1;
            end else begin
              step <= '0;
              if (!last_row) begin
                row <= down ? row - 1'b1 : row + 1'b1;
              end else if (element == 3'(ELEMENTS - 1)) begin
                settle_count <= 4'(SETTLE_CYCLES);
                state        <= SETTLE;
              end else begin
                element <= element + 1'b1;
                row     <= (element == 3'd0) ? 8'd255 : 8'd0;
              end
            end
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 1'b1;
          if (settle_count == 4'd1)
            state <= REPAIR;
        end

        REPAIR: begin
          if (seq_accept)
            state <= REPAIR_WAIT;
        end

        REPAIR_WAIT: begin
          if (sequencer_response) begin
            for (int b = 0; b < NUM_BANKS; b++)
              if (engine_valid[b] && engine_flag[b])
                unrepairable[GROUPS*b + int'(group)] <= 1'b1;
            element <= '0;
            row     <= '0;
            if (group == 2'(GROUPS - 1)) begin
              bist_done <= 1'b1;
              state     <= IDLE;
            end else begin
              group <= group + 1'b1;
              state <= MARCH;
            end
          end
        end

        FILL_DRAIN: begin
          fill_addr <= '0;
          if (drained)
            state <= FILL;
        end

        default: begin
          if (seq_accept) begin
            fill_addr <= fill_addr + 1'b1;
            if (&fill_addr)
              state <= IDLE;
          end
        end
      endcase

      if (entry_written)
        unrepairable[GROUPS*int'(entry_bank) + int'(entry_group)] <= entry_unrepairable;
    end
  end

  // OPEN STATE
  always_comb begin
    open_next = open;
    if (state == IDLE && bist_start)
      open_next = 1'b0;
    else if (state == IDLE && restore_start && contents_valid)
      open_next = 1'b1;
    else if (state == REPAIR_WAIT && sequencer_response && group == 2'(GROUPS - 1))
      open_next = 1'b1;
    else if (state == FILL && seq_accept && (&fill_addr))
      open_next = 1'b1;
  end

  // ENGINE REQUEST
  always_comb begin
    seq_req     = 1'b0;
    seq_op      = OP_BIST_WRITE;
    seq_addr    = {group, row};
    seq_pattern = 1'b0;
    case (state)
      MARCH: begin
        seq_req     = 1'b1;
        seq_op      = step_read ? OP_BIST_READ : OP_BIST_WRITE;
        seq_pattern = step_pattern;
      end
      REPAIR: begin
        seq_req  = 1'b1;
        seq_op   = OP_REPAIR;
        seq_addr = {group, 8'd0};
      end
      FILL: begin
        seq_req  = 1'b1;
        seq_addr = fill_addr;
      end
      default: ;
    endcase
  end

  assign seq_busy = state != IDLE;
  assign bist_running = state inside {BIST_DRAIN, MARCH, SETTLE, REPAIR, REPAIR_WAIT};
  assign restore_running = state inside {FILL_DRAIN, FILL};

endmodule
