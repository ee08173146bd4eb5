// Banked, ECC-protected, self-repairing on-chip memory with four client ports.
module ocm
  import ocm_pkg::*;
(
  input  logic                        clk,
  input  logic                        aclk,
  input  logic                        rst_n,
  input  logic                        aresetn,

  input  logic                        c0_req_valid,
  output logic                        c0_req_ready,
  input  logic                        c0_req_write,
  input  logic [ADDR_BITS-1:0]        c0_req_addr,
  input  logic [BE_BITS-1:0]          c0_req_be,
  input  logic [WORD_BITS-1:0]        c0_req_wdata,
  output logic                        c0_rsp_valid,
  output logic [WORD_BITS-1:0]        c0_rsp_rdata,
  output logic [1:0]                  c0_rsp_status,

  input  logic                        c1_req_valid,
  output logic                        c1_req_ready,
  input  logic                        c1_req_write,
  input  logic [ADDR_BITS-1:0]        c1_req_addr,
  input  logic [BE_BITS-1:0]          c1_req_be,
  input  logic [WORD_BITS-1:0]        c1_req_wdata,
  output logic                        c1_rsp_valid,
  output logic [WORD_BITS-1:0]        c1_rsp_rdata,
  output logic [1:0]                  c1_rsp_status,

  input  logic                        c2_req_valid,
  output logic                        c2_req_ready,
  input  logic                        c2_req_write,
  input  logic [ADDR_BITS-1:0]        c2_req_addr,
  input  logic [BE_BITS-1:0]          c2_req_be,
  input  logic [WORD_BITS-1:0]        c2_req_wdata,
  output logic                        c2_rsp_valid,
  output logic [WORD_BITS-1:0]        c2_rsp_rdata,
  output logic [1:0]                  c2_rsp_status,

  input  logic                        c3_req_valid,
  output logic                        c3_req_ready,
  input  logic                        c3_req_write,
  input  logic [ADDR_BITS-1:0]        c3_req_addr,
  input  logic [BE_BITS-1:0]          c3_req_be,
  input  logic [WORD_BITS-1:0]        c3_req_wdata,
  output logic                        c3_rsp_valid,
  output logic [WORD_BITS-1:0]        c3_rsp_rdata,
  output logic [1:0]                  c3_rsp_status,

  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [11:0]                 s_axil_awaddr,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  output logic [1:0]                  s_axil_bresp,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  input  logic [11:0]                 s_axil_araddr,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,

  output logic                        err_ce,
  output logic                        err_ue,
  output logic                        err_repair,

  input  logic                        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  // RESETS
  logic rst_sync_n;
  logic arst_sync_n;
  logic rst;
  logic arst;
  logic rst_stretch;
  logic clk_in_reset;

  ocm_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  ocm_sync u_arst_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (arst_sync_n)
  );

  assign rst = !rst_sync_n;
  assign arst = !arst_sync_n;

  // The aclk side samples every other clk edge, so it sees the clk reset one cycle longer.
  always_ff @(posedge clk)
    rst_stretch <= rst;

  assign clk_in_reset = rst || rst_stretch;

  // The control port decides its ready outputs one aclk cycle ahead. It also takes rst_n through a
  // synchronizer whose first stage is on clk, so that it sees the reset at the aclk edge after the
  // clk synchronizer's first stage, and lowers ready before the clk domain is in reset.
  logic rst_seen_n;
  logic clk_reset_seen;

  ocm_sync_fast u_rst_sync_aclk (
    .fast_clk (clk),
    .clk      (aclk),
    .d        (rst_n),
    .q        (rst_seen_n)
  );

  assign clk_reset_seen = !rst_seen_n;

  // CLIENT PORTS
  logic [NUM_CLIENTS-1:0]                      req_valid;
  logic [NUM_CLIENTS-1:0]                      req_ready;
  logic [NUM_CLIENTS-1:0]                      req_write;
  logic [NUM_CLIENTS-1:0][ADDR_BITS-1:0]       req_addr;
  logic [NUM_CLIENTS-1:0][BE_BITS-1:0]         req_be;
  logic [NUM_CLIENTS-1:0][WORD_BITS-1:0]       req_wdata;
  logic [NUM_CLIENTS-1:0]                      rsp_valid;
  logic [NUM_CLIENTS-1:0][WORD_BITS-1:0]       rsp_rdata;
  logic [NUM_CLIENTS-1:0][1:0]                 rsp_status;

  assign req_valid = {c3_req_valid, c2_req_valid, c1_req_valid, c0_req_valid};
  assign req_write = {c3_req_write, c2_req_write, c1_req_write, c0_req_write};
  assign req_addr  = {c3_req_addr, c2_req_addr, c1_req_addr, c0_req_addr};
  assign req_be    = {c3_req_be, c2_req_be, c1_req_be, c0_req_be};
  assign req_wdata = {c3_req_wdata, c2_req_wdata, c1_req_wdata, c0_req_wdata};

  assign {c3_req_ready, c2_req_ready, c1_req_ready, c0_req_ready} = req_ready;
  assign {c3_rsp_valid, c2_rsp_valid, c1_rsp_valid, c0_rsp_valid} = rsp_valid;
  assign {c3_rsp_rdata, c2_rsp_rdata, c1_rsp_rdata, c0_rsp_rdata} = rsp_rdata;
  assign {c3_rsp_status, c2_rsp_status, c1_rsp_status, c0_rsp_status} = rsp_status;

  logic                                        open;
  logic                                        open_next;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]       head_bank;
  logic [NUM_CLIENTS-1:0][1:0]                 head_op;
  logic [NUM_CLIENTS-1:0]                      head_merge;
  logic [NUM_CLIENTS-1:0][BANK_ADDR_BITS-1:0]  head_addr;
  logic [NUM_CLIENTS-1:0][BE_BITS-1:0]         head_be;
  logic [NUM_CLIENTS-1:0][WORD_BITS-1:0]       head_wdata;
  logic [NUM_CLIENTS-1:0]                      head_taken;
  logic [NUM_CLIENTS-1:0]                      head_load;
  logic [NUM_CLIENTS-1:0]                      head_next_valid;
  logic [NUM_CLIENTS-1:0]                      port_empty;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]       client_grant;

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_port
    ocm_client_port u_port (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .accept_enable (open_next),
      .req_valid     (req_valid[c]),
      .req_ready     (req_ready[c]),
      .req_write     (req_write[c]),
      .req_addr      (req_addr[c]),
      .req_be        (req_be[c]),
      .req_wdata     (req_wdata[c]),
      .head_bank     (head_bank[c]),
      .head_op       (head_op[c]),
      .head_merge    (head_merge[c]),
      .head_addr     (head_addr[c]),
      .head_be       (head_be[c]),
      .head_wdata    (head_wdata[c]),
      .head_taken    (head_taken[c]),
      .head_load     (head_load[c]),
      .head_next_valid (head_next_valid[c]),
      .empty         (port_empty[c])
    );

    always_comb begin
      head_taken[c] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++)
        head_taken[c] |= client_grant[b][c];
    end
  end

  // ENGINE
  logic [NUM_BANKS-1:0]       engine_req;
  logic [3:0]                 engine_op;
  logic                       engine_merge;
  logic [BANK_ADDR_BITS-1:0]  engine_addr;
  logic [ENTRY_BITS-1:0]      engine_wdata;
  logic                       engine_low;
  logic                       engine_starved;
  logic [2:0]                 engine_kind;
  logic                       engine_count;
  logic [NUM_BANKS-1:0]       engine_grant;
  logic                       engine_idle;
  logic                       engine_load;

  logic                       seq_req;
  logic                       seq_busy;
  logic [3:0]                 seq_op;
  logic [BANK_ADDR_BITS-1:0]  seq_addr;
  logic                       seq_pattern;
  logic                       seq_accept;

  logic                       cfg_req;
  logic [3:0]                 cfg_op;
  logic [1:0]                 cfg_bank;
  logic [BANK_ADDR_BITS-1:0]  cfg_addr;
  logic [ENTRY_BITS-1:0]      cfg_wdata;
  logic                       cfg_accept;

  logic                       scrub_req;
  logic [3:0]                 scrub_op;
  logic [1:0]                 scrub_bank;
  logic [BANK_ADDR_BITS-1:0]  scrub_addr;
  logic                       scrub_low;
  logic                       scrub_count;
  logic                       scrub_accept;

  ocm_engine u_engine (
    .clk            (clk),
    .rst            (rst),
    .hold           (!open),
    .seq_req        (seq_req),
    .seq_busy       (seq_busy),
    .seq_op         (seq_op),
    .seq_addr       (seq_addr),
    .seq_pattern    (seq_pattern),
    .seq_accept     (seq_accept),
    .cfg_req        (cfg_req),
    .cfg_op         (cfg_op),
    .cfg_bank       (cfg_bank),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_accept     (cfg_accept),
    .scrub_req      (scrub_req),
    .scrub_op       (scrub_op),
    .scrub_bank     (scrub_bank),
    .scrub_addr     (scrub_addr),
    .scrub_low      (scrub_low),
    .scrub_count    (scrub_count),
    .scrub_accept   (scrub_accept),
    .engine_req     (engine_req),
    .engine_op      (engine_op),
    .engine_merge   (engine_merge),
    .engine_addr    (engine_addr),
    .engine_wdata   (engine_wdata),
    .engine_low     (engine_low),
    .engine_starved (engine_starved),
    .engine_kind    (engine_kind),
    .engine_count   (engine_count),
    .engine_grant   (engine_grant),
    .engine_idle    (engine_idle),
    .engine_load    (engine_load)
  );

  // CROSSBAR AND BANKS
  logic [NUM_BANKS-1:0]                       bank_req_valid;
  logic [NUM_BANKS-1:0][3:0]                  bank_req_op;
  logic [NUM_BANKS-1:0][BANK_ADDR_BITS-1:0]   bank_req_addr;
  logic [NUM_BANKS-1:0][BE_BITS-1:0]          bank_req_be;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0]        bank_req_wdata;
  logic [NUM_BANKS-1:0]                       unused_rsp_valid;     // the response tags carry the same timing
  logic [NUM_BANKS-1:0][WORD_BITS-1:0]        bank_rsp_rdata;
  logic [NUM_BANKS-1:0][STATUS_BITS-1:0]      bank_rsp_status;
  logic [NUM_BANKS-1:0]                       bank_entry_error;
  logic [NUM_BANKS-1:0]                       entry_error;
  logic [NUM_BANKS-1:0]                       bank_idle;

  logic [NUM_BANKS-1:0]                       tag_valid;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]      tag_client;
  logic [NUM_BANKS-1:0][2:0]                  tag_kind;
  logic [NUM_BANKS-1:0]                       tag_refused;
  logic [NUM_BANKS-1:0]                       tag_count;
  logic [NUM_BANKS-1:0][BANK_ADDR_BITS-1:0]   tag_addr;

  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]      held_hazard;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]      held_entry;
  logic [NUM_CLIENTS-1:0]                     any_held_hazard;
  logic [NUM_CLIENTS-1:0]                     any_held_entry;
  logic [NUM_CLIENTS-1:0]                     client_block;
  logic                                       engine_block;

  always_comb begin
    any_held_hazard = '0;
    any_held_entry = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      any_held_hazard |= held_hazard[b];
      any_held_entry |= held_entry[b];
    end
  end

  ocm_order u_order (
    .clk             (clk),
    .rst             (rst),
    .head_bank       (head_bank),
    .head_merge      (head_merge),
    .head_addr       (head_addr),
    .head_load       (head_load),
    .head_next_valid (head_next_valid),
    .held_hazard     (any_held_hazard),
    .held_entry      (any_held_entry),
    .engine_req      (engine_req),
    .engine_merge    (engine_merge),
    .engine_addr     (engine_addr),
    .engine_load     (engine_load),
    .client_block    (client_block),
    .engine_block    (engine_block)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arbiter
    logic [NUM_CLIENTS-1:0] client_req;

    always_comb
      for (int c = 0; c < NUM_CLIENTS; c++)
        client_req[c] = head_bank[c][b];

    ocm_bank_arbiter u_arbiter (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .client_req       (client_req),
      .client_op        (head_op),
      .client_merge     (head_merge),
      .client_addr      (head_addr),
      .client_be        (head_be),
      .client_wdata     (head_wdata),
      .client_grant     (client_grant[b]),
      .client_block     (client_block),
      .held_hazard      (held_hazard[b]),
      .held_entry       (held_entry[b]),
      .engine_req       (engine_req[b]),
      .engine_op        (engine_op),
      .engine_merge     (engine_merge),
      .engine_addr      (engine_addr),
      .engine_wdata     (engine_wdata),
      .engine_low       (engine_low),
      .engine_starved   (engine_starved),
      .engine_kind      (engine_kind),
      .engine_count     (engine_count),
      .engine_block     (engine_block),
      .engine_grant     (engine_grant[b]),
      .bank_req_valid   (bank_req_valid[b]),
      .bank_req_op      (bank_req_op[b]),
      .bank_req_addr    (bank_req_addr[b]),
      .bank_req_be      (bank_req_be[b]),
      .bank_req_wdata   (bank_req_wdata[b]),
      .bank_entry_error (bank_entry_error[b]),
      .entry_error      (entry_error[b]),
      .tag_valid        (tag_valid[b]),
      .tag_client       (tag_client[b]),
      .tag_kind         (tag_kind[b]),
      .tag_refused      (tag_refused[b]),
      .tag_count        (tag_count[b]),
      .tag_addr         (tag_addr[b]),
      .idle             (bank_idle[b])
    );
  end

  ocm_bank u_bank0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .req_valid       (bank_req_valid[0]),
    .req_op          (bank_req_op[0]),
    .req_addr        (bank_req_addr[0]),
    .req_be          (bank_req_be[0]),
    .req_wdata       (bank_req_wdata[0]),
    .rsp_valid       (unused_rsp_valid[0]),
    .rsp_rdata       (bank_rsp_rdata[0]),
    .rsp_status      (bank_rsp_status[0]),
    .rsp_entry_error (bank_entry_error[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8 +: BANK_SCAN_CHAINS]),
    .scan_out        (scan_out[8 +: BANK_SCAN_CHAINS])
  );

  ocm_bank u_bank1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .req_valid       (bank_req_valid[1]),
    .req_op          (bank_req_op[1]),
    .req_addr        (bank_req_addr[1]),
    .req_be          (bank_req_be[1]),
    .req_wdata       (bank_req_wdata[1]),
    .rsp_valid       (unused_rsp_valid[1]),
    .rsp_rdata       (bank_rsp_rdata[1]),
    .rsp_status      (bank_rsp_status[1]),
    .rsp_entry_error (bank_entry_error[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[12 +: BANK_SCAN_CHAINS]),
    .scan_out        (scan_out[12 +: BANK_SCAN_CHAINS])
  );

  ocm_bank u_bank2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .req_valid       (bank_req_valid[2]),
    .req_op          (bank_req_op[2]),
    .req_addr        (bank_req_addr[2]),
    .req_be          (bank_req_be[2]),
    .req_wdata       (bank_req_wdata[2]),
    .rsp_valid       (unused_rsp_valid[2]),
    .rsp_rdata       (bank_rsp_rdata[2]),
    .rsp_status      (bank_rsp_status[2]),
    .rsp_entry_error (bank_entry_error[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16 +: BANK_SCAN_CHAINS]),
    .scan_out        (scan_out[16 +: BANK_SCAN_CHAINS])
  );

  ocm_bank u_bank3 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .req_valid       (bank_req_valid[3]),
    .req_op          (bank_req_op[3]),
    .req_addr        (bank_req_addr[3]),
    .req_be          (bank_req_be[3]),
    .req_wdata       (bank_req_wdata[3]),
    .rsp_valid       (unused_rsp_valid[3]),
    .rsp_rdata       (bank_rsp_rdata[3]),
    .rsp_status      (bank_rsp_status[3]),
    .rsp_entry_error (bank_entry_error[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[20 +: BANK_SCAN_CHAINS]),
    .scan_out        (scan_out[20 +: BANK_SCAN_CHAINS])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[TOP_OWN_CHAINS-1:0] = '0;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[TOP_OWN_CHAINS-1:0];

  // RESPONSES
  logic [NUM_BANKS-1:0]                       event_ce;
  logic [NUM_BANKS-1:0]                       event_ue;
  logic [NUM_BANKS-1:0]                       event_scrub;
  logic [NUM_BANKS-1:0][BANK_ADDR_BITS-1:0]   event_addr;
  logic [NUM_BANKS-1:0][1:0]                  event_codeword;
  logic [NUM_BANKS-1:0][7:0]                  event_syndrome;
  logic [NUM_BANKS-1:0]                       result_valid;
  logic [2:0]                                 result_kind;
  logic [NUM_BANKS-1:0]                       result_refused;
  logic [NUM_BANKS-1:0]                       result_flag;
  logic [CODEWORDS-1:0][18:0]                 result_scrub;
  logic [ENTRY_BITS:0]                        result_entry;

  ocm_response u_response (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tag_valid       (tag_valid),
    .tag_client      (tag_client),
    .tag_kind        (tag_kind),
    .tag_refused     (tag_refused),
    .tag_count       (tag_count),
    .tag_addr        (tag_addr),
    .bank_rsp_rdata  (bank_rsp_rdata),
    .bank_rsp_status (bank_rsp_status),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .rsp_status      (rsp_status),
    .event_ce        (event_ce),
    .event_ue        (event_ue),
    .event_scrub     (event_scrub),
    .event_addr      (event_addr),
    .event_codeword  (event_codeword),
    .event_syndrome  (event_syndrome),
    .engine_valid    (result_valid),
    .engine_kind     (result_kind),
    .engine_refused  (result_refused),
    .engine_flag     (result_flag),
    .engine_scrub    (result_scrub),
    .engine_entry    (result_entry)
  );

  // SEQUENCER
  logic                         bist_command;
  logic                         restore_command;
  logic                         clear_command;
  logic                         contents_valid;
  logic                         drained;
  logic                         bist_running;
  logic                         bist_done;
  logic                         restore_running;
  logic [NUM_BANKS*GROUPS-1:0]  unrepairable;
  logic                         entry_written;
  logic [1:0]                   entry_bank;
  logic [1:0]                   entry_group;
  logic                         entry_unrepairable;

  assign drained = (&port_empty) && (&bank_idle) && engine_idle;

  ocm_sequencer u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .bist_command       (bist_command),
    .restore_command    (restore_command),
    .contents_valid     (contents_valid),
    .drained            (drained),
    .seq_req            (seq_req),
    .seq_busy           (seq_busy),
    .seq_op             (seq_op),
    .seq_addr           (seq_addr),
    .seq_pattern        (seq_pattern),
    .seq_accept         (seq_accept),
    .engine_valid       (result_valid),
    .engine_own         (result_kind[2]),
    .engine_flag        (result_flag),
    .entry_written      (entry_written),
    .entry_bank         (entry_bank),
    .entry_group        (entry_group),
    .entry_unrepairable (entry_unrepairable),
    .open               (open),
    .open_next          (open_next),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .restore_running    (restore_running),
    .unrepairable       (unrepairable)
  );

  // SCRUBBER
  logic                  scrub_enable;
  logic [15:0]           scrub_interval;
  logic [2:0]            soft_add;
  logic [2:0]            hard_add;
  logic                  hard_found;
  logic [1:0]            hard_bank;
  logic [1:0]            hard_group;
  logic [COL_BITS-1:0]   hard_column;

  ocm_scrubber u_scrubber (
    .clk            (clk),
    .rst            (rst),
    .enable         (scrub_enable),
    .interval       (scrub_interval),
    .hold           (!open),
    .scrub_req      (scrub_req),
    .scrub_op       (scrub_op),
    .scrub_bank     (scrub_bank),
    .scrub_addr     (scrub_addr),
    .scrub_low      (scrub_low),
    .scrub_count    (scrub_count),
    .scrub_accept   (scrub_accept),
    .engine_valid   (result_valid),
    .engine_own     (result_kind[0]),
    .engine_refused (result_refused),
    .engine_scrub   (result_scrub),
    .soft_add       (soft_add),
    .hard_add       (hard_add),
    .hard_found     (hard_found),
    .hard_bank      (hard_bank),
    .hard_group     (hard_group),
    .hard_column    (hard_column)
  );

  // CONFIG OPERATIONS
  logic                    cfg_go;
  logic                    cfg_write;
  logic [1:0]              cfg_target_bank;
  logic [1:0]              cfg_target_group;
  logic [ENTRY_BITS-1:0]   cfg_target_wdata;
  logic [2:0]              cfg_target_wstrb;
  logic                    cfg_done;
  logic [ENTRY_BITS:0]     cfg_result;

  ocm_config u_config (
    .clk                (clk),
    .rst                (rst),
    .aclk_in_reset      (arst),
    .go                 (cfg_go),
    .write              (cfg_write),
    .bank               (cfg_target_bank),
    .group              (cfg_target_group),
    .wdata              (cfg_target_wdata),
    .wstrb              (cfg_target_wstrb),
    .cfg_req            (cfg_req),
    .cfg_op             (cfg_op),
    .cfg_bank           (cfg_bank),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_accept         (cfg_accept),
    .engine_valid       (result_valid),
    .engine_own         (result_kind[1]),
    .engine_entry       (result_entry),
    .done               (cfg_done),
    .result             (cfg_result),
    .entry_written      (entry_written),
    .entry_bank         (entry_bank),
    .entry_group        (entry_group),
    .entry_unrepairable (entry_unrepairable)
  );

  // ERROR LOG
  logic [31:0] ce_count;
  logic [31:0] ue_count;
  logic [31:0] soft_count;
  logic [31:0] hard_count;
  logic [31:0] last_err_addr;
  logic [31:0] last_err_synd;
  logic [31:0] hard_log;

  ocm_error_log u_error_log (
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
    .unrepairable   (unrepairable),
    .entry_error    (entry_error),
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

  // CONTROL REGISTERS
  ocm_axil_regs u_regs (
    .aclk            (aclk),
    .arst            (arst),
    .clk_in_reset    (clk_in_reset),
    .clk_reset_seen  (clk_reset_seen),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .scrub_enable    (scrub_enable),
    .scrub_interval  (scrub_interval),
    .bist_command    (bist_command),
    .restore_command (restore_command),
    .clear_command   (clear_command),
    .contents_valid  (contents_valid),
    .cfg_go          (cfg_go),
    .cfg_write       (cfg_write),
    .cfg_bank        (cfg_target_bank),
    .cfg_group       (cfg_target_group),
    .cfg_wdata       (cfg_target_wdata),
    .cfg_wstrb       (cfg_target_wstrb),
    .cfg_done        (cfg_done),
    .cfg_result      (cfg_result),
    .open            (open),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .restore_running (restore_running),
    .unrepairable    (unrepairable),
    .entry_error     (|entry_error),
    .ce_count        (ce_count),
    .ue_count        (ue_count),
    .soft_count      (soft_count),
    .hard_count      (hard_count),
    .last_err_addr   (last_err_addr),
    .last_err_synd   (last_err_synd),
    .hard_log        (hard_log)
  );

endmodule
