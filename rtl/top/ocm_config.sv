// Config operations on repair entries for the register port.
module ocm_config
  import ocm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      aclk_in_reset,

  input  logic                      go,               // aclk pulse, held fields below
  input  logic                      write,
  input  logic [1:0]                bank,
  input  logic [1:0]                group,
  input  logic [ENTRY_BITS-1:0]     wdata,
  input  logic [2:0]                wstrb,

  output logic                      cfg_req,
  output logic [3:0]                cfg_op,
  output logic [1:0]                cfg_bank,
  output logic [BANK_ADDR_BITS-1:0] cfg_addr,
  output logic [ENTRY_BITS-1:0]     cfg_wdata,
  input  logic                      cfg_accept,

  input  logic [NUM_BANKS-1:0]      engine_valid,
  input  logic                      engine_own,      // result belongs to this unit
  input  logic [ENTRY_BITS:0]       engine_entry,

  output logic                      done,             // held two clk cycles
  output logic [ENTRY_BITS:0]       result,
  output logic                      entry_written,
  output logic [1:0]                entry_bank,
  output logic [1:0]                entry_group,
  output logic                      entry_unrepairable
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_WAIT,
    WRITE,
    WRITE_WAIT
  } state_e;

  state_e state;
  logic   go_previous;
  logic   start;
  logic   response;
  logic   finish;
  logic   done_second;
  logic [ENTRY_BITS-1:0] entry;

  assign start = go && !go_previous && !aclk_in_reset;
  assign response = engine_valid[bank] && engine_own;

  // BYTE MERGE
  // A write with some entry bytes strobed reads the entry first and keeps the other bytes.
  logic [ENTRY_BITS-1:0] merged;

  always_comb begin
    merged = engine_entry[ENTRY_BITS-1:0];
    for (int i = 0; i < ENTRY_BITS; i++)
      if (wstrb[i / 8])
        merged[i] = wdata[i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      go_previous   <= 1'b1;
      entry_written <= 1'b0;
      finish        <= 1'b0;
    end else begin
      go_previous   <= go;
      entry_written <= 1'b0;
      finish        <= 1'b0;

      if (aclk_in_reset) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              if (!write)
                state <= READ;
              else if (&wstrb)
                state <= WRITE;
              else if (|wstrb)
                state <= READ;
              else
                finish <= 1'b1;
            end
          end

          READ: begin
            if (cfg_accept)
              state <= READ_WAIT;
          end

          READ_WAIT: begin
            if (response) begin
              if (write) begin
                state <= WRITE;
              end else begin
                finish <= 1'b1;
                state  <= IDLE;
              end
            end
          end

          WRITE: begin
            if (cfg_accept)
              state <= WRITE_WAIT;
          end

          default: begin
            if (response) begin
              entry_written <= 1'b1;
              finish        <= 1'b1;
              state         <= IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE)
      entry <= wdata;
    else if (state == READ_WAIT && response)
      entry <= merged;
    if (state == READ_WAIT && response)
      result <= engine_entry;
  end

  always_ff @(posedge clk) begin
    entry_bank         <= bank;
    entry_group        <= group;
    entry_unrepairable <= entry[ENTRY_UNREPAIRABLE];
  end

  // DONE PULSE
  always_ff @(posedge clk) begin
    if (rst) begin
      done        <= 1'b0;
      done_second <= 1'b0;
    end else begin
      done        <= finish || (done && !done_second);
      done_second <= done && !done_second;
    end
  end

  // ENGINE REQUEST
  assign cfg_req   = state == READ || state == WRITE;
  assign cfg_op    = (state == WRITE) ? OP_CFG_WRITE : OP_CFG_READ;
  assign cfg_bank  = bank;
  assign cfg_addr  = {group, 8'd0};
  assign cfg_wdata = entry;

endmodule
