// Crossbar grant, merge tracking and request register of one bank.
module ocm_bank_arbiter
  import ocm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,

  input  logic [NUM_CLIENTS-1:0]                       client_req,
  input  logic [NUM_CLIENTS-1:0][1:0]                  client_op,
  input  logic [NUM_CLIENTS-1:0]                       client_merge,
  input  logic [NUM_CLIENTS-1:0][BANK_ADDR_BITS-1:0]   client_addr,
  input  logic [NUM_CLIENTS-1:0][BE_BITS-1:0]          client_be,
  input  logic [NUM_CLIENTS-1:0][WORD_BITS-1:0]        client_wdata,
  output logic [NUM_CLIENTS-1:0]                       client_grant,
  input  logic [NUM_CLIENTS-1:0]                       client_block,    // an older held head goes first
  output logic [NUM_CLIENTS-1:0]                       held_hazard,
  output logic [NUM_CLIENTS-1:0]                       held_entry,

  input  logic                                         engine_req,
  input  logic [3:0]                                   engine_op,
  input  logic                                         engine_merge,
  input  logic [BANK_ADDR_BITS-1:0]                    engine_addr,
  input  logic [ENTRY_BITS-1:0]                        engine_wdata,
  input  logic                                         engine_low,      // scrub read priority
  input  logic                                         engine_starved,
  input  logic [2:0]                                   engine_kind,     // one-hot: [0] scrubber, [1] config, [2] sequencer
  input  logic                                         engine_count,
  input  logic                                         engine_block,
  output logic                                         engine_grant,

  output logic                                         bank_req_valid,
  output logic [3:0]                                   bank_req_op,
  output logic [BANK_ADDR_BITS-1:0]                    bank_req_addr,
  output logic [BE_BITS-1:0]                           bank_req_be,
  output logic [WORD_BITS-1:0]                         bank_req_wdata,
  input  logic                                         bank_entry_error,
  output logic                                         entry_error,

  output logic                                         tag_valid,
  output logic [NUM_CLIENTS-1:0]                       tag_client,
  output logic [2:0]                                   tag_kind,
  output logic                                         tag_refused,
  output logic                                         tag_count,
  output logic [BANK_ADDR_BITS-1:0]                    tag_addr,
  output logic                                         idle
);

  localparam int REQUESTERS = NUM_CLIENTS + 1;
  localparam int ENGINE     = NUM_CLIENTS;
  localparam int TRACK      = 4;              // grant to write-back slot, in X edges
  localparam int TAG_STAGES = READ_LATENCY - 2; // X register to the last cycle before O

  // ROUND ROBIN PICK
  function automatic logic [REQUESTERS-1:0] pick_after(
    input logic [REQUESTERS-1:0] candidates,
    input logic [2:0]            last
  );
    logic [REQUESTERS-1:0] pick;
    logic                  found;
    pick = '0;
    for (int p = 0; p < REQUESTERS; p++) begin
      if (int'(last) == p) begin
        found = 1'b0;
        for (int step = 1; step <= REQUESTERS; step++) begin
          if (!found && candidates[(p + step) % REQUESTERS]) begin
            pick[(p + step) % REQUESTERS] = 1'b1;
            found = 1'b1;
          end
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [2:0] index_of(input logic [REQUESTERS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int r = 0; r < REQUESTERS; r++)
      if (onehot[r])
        index = 3'(r);
    return index;
  endfunction

  // STATE
  logic [TRACK:1]                          merge_valid;
  logic [TRACK-1:1][BANK_ADDR_BITS-1:0]    merge_addr;
  logic                                    entries_full;
  logic [2:0]                              last;

  // REQUESTERS
  logic [REQUESTERS-1:0]                      request;
  logic [REQUESTERS-1:0]                      is_merge;
  logic [REQUESTERS-1:0][BANK_ADDR_BITS-1:0]  addr;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      request[c]  = client_req[c];
      is_merge[c] = client_merge[c];
      addr[c]     = client_addr[c];
    end
    request[ENGINE]  = engine_req;
    is_merge[ENGINE] = engine_merge;
    addr[ENGINE]     = engine_addr;
  end

  // HOLD RULES
  // The write-back slot of a merge granted four edges ago blocks every requester, so the
  // grant needs no compare with its address. The held flag does, so that a head to that
  // address keeps its place in the arrival order.
  logic                   reserved;
  logic [REQUESTERS-1:0]  hazard;
  logic [NUM_CLIENTS-1:0] reserved_hazard;    // head meets the merge in the reserved slot
  logic [REQUESTERS-1:0]  entry_wait;
  logic [REQUESTERS-1:0]  blocked;
  logic [REQUESTERS-1:0]  eligible;
  logic                   scrub_yield;

  assign reserved = merge_valid[TRACK];
  assign scrub_yield = engine_low && (|client_req) && !engine_starved;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      hazard[r] = 1'b0;
      for (int k = 1; k < TRACK; k++)
        if (merge_valid[k] && merge_addr[k] == addr[r])
          hazard[r] = 1'b1;
      entry_wait[r] = is_merge[r] && entries_full;
      eligible[r] = request[r] && !reserved && !hazard[r] && !entry_wait[r] && !blocked[r];
    end
    if (scrub_yield)
      eligible[ENGINE] = 1'b0;
  end

  assign blocked = {engine_block, client_block};
  assign held_hazard = client_req & (hazard[NUM_CLIENTS-1:0] | reserved_hazard);
  assign held_entry = client_req & entry_wait[NUM_CLIENTS-1:0];

  // GRANT
  logic [REQUESTERS-1:0] grant;
  logic                  granted;

  always_comb begin
    if (engine_starved && eligible[ENGINE])
      grant = REQUESTERS'(1) << ENGINE;
    else
      grant = pick_after(eligible, last);
  end

  assign granted = |grant;
  assign client_grant = grant[NUM_CLIENTS-1:0];
  assign engine_grant = grant[ENGINE];

  // CROSSBAR MUX
  logic [3:0]                mux_op;
  logic                      mux_merge;
  logic [BANK_ADDR_BITS-1:0] mux_addr;
  logic [BE_BITS-1:0]        mux_be;
  logic [WORD_BITS-1:0]      mux_wdata;
  logic                      mux_count;
  logic                      refuse;
  logic                      send;

  always_comb begin
    mux_op    = grant[ENGINE] ? engine_op : '0;
    mux_merge = grant[ENGINE] && engine_merge;
    mux_addr  = grant[ENGINE] ? engine_addr : '0;
    mux_be    = '0;
    mux_wdata = grant[ENGINE] ? WORD_BITS'(engine_wdata) : '0;
    mux_count = grant[ENGINE] && engine_count;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      mux_op    |= {4{grant[c]}} & 4'(client_op[c]);
      mux_merge |= grant[c] && client_merge[c];
      mux_addr  |= {BANK_ADDR_BITS{grant[c]}} & client_addr[c];
      mux_be    |= {BE_BITS{grant[c]}} & client_be[c];
      mux_wdata |= {WORD_BITS{grant[c]}} & client_wdata[c];
      mux_count |= grant[c] && client_op[c] != 2'(OP_WRITE);
    end
  end

  // Clients and scrubs to a bank with a broken repair entry are answered without an access.
  assign refuse = entry_error && (grant[ENGINE] ? engine_kind[0] : granted);
  assign send = granted && !refuse;

  // MERGE TRACKING AND ROUND ROBIN STATE
  logic [2:0] merges_next;

  always_comb begin
    merges_next = 3'(send && mux_merge);
    for (int k = 1; k < TRACK; k++)
      merges_next += 3'(merge_valid[k]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid  <= '0;
      entries_full <= 1'b0;
      last         <= 3'(ENGINE);
      entry_error  <= 1'b0;
    end else begin
      merge_valid  <= {merge_valid[TRACK-1:1], send && mux_merge};
      entries_full <= merges_next >= 3'(MERGE_ENTRIES);
      entry_error  <= bank_entry_error;
      if (granted)
        last <= index_of(grant);
    end
  end

  always_ff @(posedge clk) begin
    merge_addr[1] <= mux_addr;
    for (int k = 2; k < TRACK; k++)
      merge_addr[k] <= merge_addr[k-1];
  end

  // BANK REQUEST REGISTER
  logic request_clk;

  ocm_icg u_request_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      bank_req_valid <= 1'b0;
    else
      bank_req_valid <= send;
  end

  always_ff @(posedge request_clk) begin
    bank_req_op    <= mux_op;
    bank_req_addr  <= mux_addr;
    bank_req_be    <= mux_be;
    bank_req_wdata <= mux_wdata;
  end

  // RESPONSE TAGS
  logic [TAG_STAGES:1]                       stage_valid;
  logic [TAG_STAGES:1][NUM_CLIENTS-1:0]      stage_client;
  logic [TAG_STAGES:1][2:0]                  stage_kind;
  logic [TAG_STAGES:1]                       stage_refused;
  logic [TAG_STAGES:1]                       stage_count;
  logic [TAG_STAGES:1][BANK_ADDR_BITS-1:0]   stage_addr;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[TAG_STAGES-1:1], granted};
  end

  always_ff @(posedge clk) begin
    stage_client[1]  <= client_grant;
    stage_kind[1]    <= grant[ENGINE] ? engine_kind : 3'b000;
    stage_refused[1] <= refuse;
    stage_count[1]   <= mux_count;
    stage_addr[1]    <= mux_addr;
    for (int s = 2; s <= TAG_STAGES; s++) begin
      stage_client[s]  <= stage_client[s-1];
      stage_kind[s]    <= stage_kind[s-1];
      stage_refused[s] <= stage_refused[s-1];
      stage_count[s]   <= stage_count[s-1];
      stage_addr[s]    <= stage_addr[s-1];
    end
  end

  // RESERVED SLOT ADDRESS
  // The tag stage four edges after the grant holds the address of the merge in the
  // reserved slot, so no register of its own is needed.
  always_comb
    for (int c = 0; c < NUM_CLIENTS; c++)
      reserved_hazard[c] = reserved && stage_addr[TRACK] == client_addr[c];

  assign tag_valid   = stage_valid[TAG_STAGES];
  assign tag_client  = stage_client[TAG_STAGES];
  assign tag_kind    = stage_kind[TAG_STAGES];
  assign tag_refused = stage_refused[TAG_STAGES];
  assign tag_count   = stage_count[TAG_STAGES];
  assign tag_addr    = stage_addr[TAG_STAGES];

  assign idle = !(|stage_valid) && !(|merge_valid);

endmodule
