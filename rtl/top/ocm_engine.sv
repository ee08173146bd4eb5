// Engine request register shared by the sequencer, the config port and the scrubber.
module ocm_engine
  import ocm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      hold,             // scrubber held

  input  logic                      seq_req,
  input  logic                      seq_busy,
  input  logic [3:0]                seq_op,
  input  logic [BANK_ADDR_BITS-1:0] seq_addr,
  input  logic                      seq_pattern,
  output logic                      seq_accept,

  input  logic                      cfg_req,
  input  logic [3:0]                cfg_op,
  input  logic [1:0]                cfg_bank,
  input  logic [BANK_ADDR_BITS-1:0] cfg_addr,
  input  logic [ENTRY_BITS-1:0]     cfg_wdata,
  output logic                      cfg_accept,

  input  logic                      scrub_req,
  input  logic [3:0]                scrub_op,
  input  logic [1:0]                scrub_bank,
  input  logic [BANK_ADDR_BITS-1:0] scrub_addr,
  input  logic                      scrub_low,
  input  logic                      scrub_count,
  output logic                      scrub_accept,

  output logic [NUM_BANKS-1:0]      engine_req,
  output logic [3:0]                engine_op,
  output logic                      engine_merge,
  output logic [BANK_ADDR_BITS-1:0] engine_addr,
  output logic [ENTRY_BITS-1:0]     engine_wdata,
  output logic                      engine_low,
  output logic                      engine_starved,
  output logic [2:0]                engine_kind,
  output logic                      engine_count,
  input  logic [NUM_BANKS-1:0]      engine_grant,
  output logic                      engine_idle,
  output logic                      engine_load
);

  // SOURCE SELECT
  // The sequencer runs alone, so config and scrub requests wait while it is busy.
  logic                 free;
  logic                 load;
  logic [NUM_BANKS-1:0] bank_mask;

  assign free = !(|(engine_req & ~engine_grant));
  assign seq_accept = free && seq_req;
  assign cfg_accept = free && !seq_req && !seq_busy && cfg_req;
  assign scrub_accept = free && !seq_req && !seq_busy && !cfg_req && scrub_req;
  assign load = seq_accept || cfg_accept || scrub_accept;

  always_comb begin
    bank_mask = '0;
    if (seq_accept)
      bank_mask = '1;
    else if (cfg_accept)
      bank_mask[cfg_bank] = 1'b1;
    else if (scrub_accept)
      bank_mask[scrub_bank] = 1'b1;
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      engine_req <= '0;
    else if (free)
      engine_req <= bank_mask;
    else
      engine_req <= engine_req & ~engine_grant;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (seq_accept) begin
        engine_op    <= seq_op;
        engine_addr  <= seq_addr;
        engine_wdata <= ENTRY_BITS'(seq_pattern);
        engine_low   <= 1'b0;
        engine_kind  <= 3'b100;
        engine_count <= 1'b0;
      end else if (cfg_accept) begin
        engine_op    <= cfg_op;
        engine_addr  <= cfg_addr;
        engine_wdata <= cfg_wdata;
        engine_low   <= 1'b0;
        engine_kind  <= 3'b010;
        engine_count <= 1'b0;
      end else begin
        engine_op    <= scrub_op;
        engine_addr  <= scrub_addr;
        engine_wdata <= '0;
        engine_low   <= scrub_low;
        engine_kind  <= 3'b001;
        engine_count <= scrub_count;
      end
    end
  end

  assign engine_merge = engine_op == OP_MERGE;
  assign engine_idle = !(|engine_req);
  assign engine_load = load;

  // SCRUB STARVATION
  localparam int STARVE_BITS = 8;           // holds SCRUB_STARVE_CYCLES

  logic [STARVE_BITS-1:0] starve_count;
  logic [STARVE_BITS-1:0] starve_next;

  always_comb begin
    starve_next = starve_count;
    if (load || hold)
      starve_next = '0;
    else if ((|(engine_req & ~engine_grant)) && engine_low && starve_count != STARVE_BITS'(SCRUB_STARVE_CYCLES))
      starve_next = starve_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      starve_count   <= '0;
      engine_starved <= 1'b0;
    end else begin
      starve_count   <= starve_next;
      engine_starved <= starve_next == STARVE_BITS'(SCRUB_STARVE_CYCLES);
    end
  end

endmodule
