// Client request port: a two-entry skid buffer whose head feeds the crossbar.
module ocm_client_port
  import ocm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      accept_enable,    // memory open, next cycle

  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic                      req_write,
  input  logic [ADDR_BITS-1:0]      req_addr,
  input  logic [BE_BITS-1:0]        req_be,
  input  logic [WORD_BITS-1:0]      req_wdata,

  output logic [NUM_BANKS-1:0]      head_bank,        // one-hot, zero when empty
  output logic [1:0]                head_op,          // low bits of the bank operation
  output logic                      head_merge,
  output logic [BANK_ADDR_BITS-1:0] head_addr,
  output logic [BE_BITS-1:0]        head_be,
  output logic [WORD_BITS-1:0]      head_wdata,
  input  logic                      head_taken,
  output logic                      head_load,
  output logic                      head_next_valid,
  output logic                      empty
);

  // DECODE ON ENTRY
  logic [NUM_BANKS-1:0]      in_bank;
  logic [1:0]                in_op;
  logic                      in_merge;
  logic [BANK_ADDR_BITS-1:0] in_addr;

  always_comb begin
    in_bank = '0;
    in_bank[req_addr[1:0]] = 1'b1;
    in_merge = req_write && !(&req_be);
    if (!req_write)
      in_op = 2'(OP_READ);
    else if (in_merge)
      in_op = 2'(OP_MERGE);
    else
      in_op = 2'(OP_WRITE);
    in_addr = {req_addr[ADDR_BITS-1 -: 2], req_addr[2 +: ROW_BITS]};
  end

  // OCCUPANCY
  logic                 accept;
  logic                 head_free;
  logic                 load_skid;
  logic                 head_from_skid;
  logic [NUM_BANKS-1:0] skid_bank;
  logic [NUM_BANKS-1:0] head_bank_next;
  logic [NUM_BANKS-1:0] skid_bank_next;
  logic                 head_valid;
  logic                 skid_valid;

  assign head_valid = |head_bank;
  assign skid_valid = |skid_bank;
  assign accept = req_valid && req_ready;
  assign head_free = !head_valid || head_taken;
  assign head_from_skid = head_free && skid_valid;
  assign head_load = head_free && (skid_valid || accept);
  assign load_skid = accept && (skid_valid ? head_free : !head_free);

  always_comb begin
    head_bank_next = head_bank;
    skid_bank_next = skid_bank;
    if (head_free)
      head_bank_next = head_from_skid ? skid_bank : (accept ? in_bank : '0);
    if (head_from_skid)
      skid_bank_next = '0;
    if (load_skid)
      skid_bank_next = in_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= '0;
      skid_bank <= '0;
      req_ready <= 1'b0;
    end else begin
      head_bank <= head_bank_next;
      skid_bank <= skid_bank_next;
      req_ready <= accept_enable && !(|skid_bank_next);
    end
  end

  assign empty = !head_valid && !skid_valid;
  assign head_next_valid = |head_bank_next;

  // SKID ENTRY
  logic                      skid_clk;
  logic [1:0]                skid_op;
  logic                      skid_merge;
  logic [BANK_ADDR_BITS-1:0] skid_addr;
  logic [BE_BITS-1:0]        skid_be;
  logic [WORD_BITS-1:0]      skid_wdata;

  ocm_icg u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_op    <= in_op;
    skid_merge <= in_merge;
    skid_addr  <= in_addr;
    skid_be    <= req_be;
    skid_wdata <= req_wdata;
  end

  // HEAD ENTRY
  logic head_clk;

  ocm_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_skid) begin
      head_op    <= skid_op;
      head_merge <= skid_merge;
      head_addr  <= skid_addr;
      head_be    <= skid_be;
      head_wdata <= skid_wdata;
    end else begin
      head_op    <= in_op;
      head_merge <= in_merge;
      head_addr  <= in_addr;
      head_be    <= req_be;
      head_wdata <= req_wdata;
    end
  end

endmodule
