// Arrival order of the port heads, so that a held request is never passed by a later one.
module ocm_order
  import ocm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,

  input  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]       head_bank,
  input  logic [NUM_CLIENTS-1:0]                      head_merge,
  input  logic [NUM_CLIENTS-1:0][BANK_ADDR_BITS-1:0]  head_addr,
  input  logic [NUM_CLIENTS-1:0]                      head_load,        // a new head enters
  input  logic [NUM_CLIENTS-1:0]                      head_next_valid,
  input  logic [NUM_CLIENTS-1:0]                      held_hazard,      // blocked by an in-flight merge now
  input  logic [NUM_CLIENTS-1:0]                      held_entry,       // blocked for lack of a merge entry now

  input  logic [NUM_BANKS-1:0]                        engine_req,
  input  logic                                        engine_merge,
  input  logic [BANK_ADDR_BITS-1:0]                   engine_addr,
  input  logic                                        engine_load,

  output logic [NUM_CLIENTS-1:0]                      client_block,
  output logic                                        engine_block
);

  // STATE
  // older[h][c]: head h arrived before head c and both are still waiting.
  logic [NUM_CLIENTS-1:0][NUM_CLIENTS-1:0] older;
  logic [NUM_CLIENTS-1:0]                  older_than_engine;
  logic [NUM_CLIENTS-1:0]                  was_hazard;
  logic [NUM_CLIENTS-1:0]                  was_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      older             <= '0;
      older_than_engine <= '0;
      was_hazard        <= '0;
      was_entry         <= '0;
    end else begin
      for (int h = 0; h < NUM_CLIENTS; h++) begin
        for (int c = 0; c < NUM_CLIENTS; c++) begin
          if (h == c || !head_next_valid[h] || !head_next_valid[c])
            older[h][c] <= 1'b0;
          else if (head_load[c])
            older[h][c] <= !head_load[h];
          else if (head_load[h])
            older[h][c] <= 1'b0;
        end

        if (!head_next_valid[h] || head_load[h])
          older_than_engine[h] <= 1'b0;
        else if (engine_load)
          older_than_engine[h] <= 1'b1;

        if (head_load[h]) begin
          was_hazard[h] <= 1'b0;
          was_entry[h]  <= 1'b0;
        end else begin
          was_hazard[h] <= was_hazard[h] || held_hazard[h];
          was_entry[h]  <= was_entry[h] || held_entry[h];
        end
      end
    end
  end

  // BLOCKS
  // An older head held for its address blocks that address, one held for an entry blocks merges.
  always_comb begin
    engine_block = 1'b0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      client_block[c] = 1'b0;
      for (int h = 0; h < NUM_CLIENTS; h++)
        if (h != c && older[h][c] && (|(head_bank[h] & head_bank[c])))
          if ((was_hazard[h] && head_addr[h] == head_addr[c]) || (was_entry[h] && head_merge[c]))
            client_block[c] = 1'b1;
    end
    for (int h = 0; h < NUM_CLIENTS; h++)
      if (older_than_engine[h] && (|(head_bank[h] & engine_req)))
        if ((was_hazard[h] && head_addr[h] == engine_addr) || (was_entry[h] && engine_merge))
          engine_block = 1'b1;
  end

endmodule
