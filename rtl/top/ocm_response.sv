// Response return: client response registers, error events and engine results.
module ocm_response
  import ocm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,

  input  logic [NUM_BANKS-1:0]                         tag_valid,
  input  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]        tag_client,
  input  logic [NUM_BANKS-1:0][2:0]                    tag_kind,
  input  logic [NUM_BANKS-1:0]                         tag_refused,
  input  logic [NUM_BANKS-1:0]                         tag_count,
  input  logic [NUM_BANKS-1:0][BANK_ADDR_BITS-1:0]     tag_addr,

  input  logic [NUM_BANKS-1:0][WORD_BITS-1:0]          bank_rsp_rdata,
  input  logic [NUM_BANKS-1:0][STATUS_BITS-1:0]        bank_rsp_status,

  output logic [NUM_CLIENTS-1:0]                       rsp_valid,
  output logic [NUM_CLIENTS-1:0][WORD_BITS-1:0]        rsp_rdata,
  output logic [NUM_CLIENTS-1:0][1:0]                  rsp_status,

  output logic [NUM_BANKS-1:0]                         event_ce,
  output logic [NUM_BANKS-1:0]                         event_ue,
  output logic [NUM_BANKS-1:0]                         event_scrub,
  output logic [NUM_BANKS-1:0][BANK_ADDR_BITS-1:0]     event_addr,
  output logic [NUM_BANKS-1:0][1:0]                    event_codeword,
  output logic [NUM_BANKS-1:0][7:0]                    event_syndrome,

  output logic [NUM_BANKS-1:0]                         engine_valid,
  output logic [2:0]                                   engine_kind,
  output logic [NUM_BANKS-1:0]                         engine_refused,
  output logic [NUM_BANKS-1:0]                         engine_flag,     // repair: unrepairable
  output logic [CODEWORDS-1:0][18:0]                   engine_scrub,    // per codeword scrub result
  output logic [ENTRY_BITS:0]                          engine_entry     // config read result
);

  // STATUS FLAGS PER BANK
  logic [NUM_BANKS-1:0] any_ce;
  logic [NUM_BANKS-1:0] any_ue;
  logic [NUM_BANKS-1:0][1:0] mapped;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      any_ce[b] = |bank_rsp_status[b][3:0];
      any_ue[b] = |bank_rsp_status[b][7:4];
      if (tag_refused[b])
        mapped[b] = RSP_REFUSED;
      else if (any_ue[b])
        mapped[b] = RSP_UE;
      else if (any_ce[b])
        mapped[b] = RSP_CE;
      else
        mapped[b] = RSP_OK;
    end
  end

  // CLIENT RESPONSES
  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_client
    logic [NUM_BANKS-1:0] select;
    logic                 hit;
    logic [WORD_BITS-1:0] rdata_next;
    logic [1:0]           status_next;
    logic                 response_clk;
    logic [WORD_BITS-1:0] rdata_held;
    logic [1:0]           status_held;

    always_comb begin
      rdata_next = '0;
      status_next = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        select[b] = tag_valid[b] && tag_client[b][c];
        rdata_next |= {WORD_BITS{select[b] && !tag_refused[b]}} & bank_rsp_rdata[b];
        status_next |= {2{select[b]}} & mapped[b];
      end
    end

    assign hit = |select;

    always_ff @(posedge clk) begin
      if (rst)
        rsp_valid[c] <= 1'b0;
      else
        rsp_valid[c] <= hit;
    end

    ocm_icg u_response_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      rdata_held  <= rdata_next;
      status_held <= status_next;
    end

    assign rsp_rdata[c]  = rdata_held;
    assign rsp_status[c] = status_held;
  end

  // ERROR EVENTS
  logic [NUM_BANKS-1:0] counted;

  assign counted = tag_valid & tag_count & ~tag_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_ce <= '0;
      event_ue <= '0;
    end else begin
      event_ce <= counted & any_ce & ~any_ue;
      event_ue <= counted & any_ue;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      event_scrub[b]    <= tag_kind[b][0];
      event_addr[b]     <= tag_addr[b];
      event_codeword[b] <= bank_rsp_status[b][9:8];
      event_syndrome[b] <= bank_rsp_status[b][17:10];
    end
  end

  // ENGINE RESULTS
  logic [NUM_BANKS-1:0] engine_hit;
  logic [2:0]           kind_next;
  logic [CODEWORDS-1:0][18:0] scrub_next;
  logic [ENTRY_BITS:0]  entry_next;

  always_comb begin
    kind_next = '0;
    scrub_next = '0;
    entry_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      engine_hit[b] = tag_valid[b] && (|tag_kind[b]);
      kind_next |= {3{engine_hit[b]}} & tag_kind[b];
      for (int w = 0; w < CODEWORDS; w++)
        scrub_next[w] |= {19{engine_hit[b]}} & bank_rsp_rdata[b][32*w +: 19];
      entry_next |= {(ENTRY_BITS + 1){engine_hit[b]}} & bank_rsp_rdata[b][ENTRY_BITS:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      engine_valid <= '0;
    else
      engine_valid <= engine_hit;
  end

  always_ff @(posedge clk) begin
    engine_kind    <= kind_next;
    engine_refused <= tag_refused;
    for (int b = 0; b < NUM_BANKS; b++)
      engine_flag[b] <= bank_rsp_status[b][0];
    engine_scrub   <= scrub_next;
    engine_entry   <= entry_next;
  end

endmodule
