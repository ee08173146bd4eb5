// Self-checking test of the top's refusal of a bank with an uncorrectable repair entry.
`timescale 1ns/1ps

module ocm_refuse_tb;

  import ocm_pkg::*;
  import ocm_bank_stub_pkg::*;

  localparam realtime HALF_PERIOD = 0.469ns;
  localparam int      REFUSED_BANK = 2;
  localparam int      STEADY_EDGES = 4;    // error level held before err_repair is compared

  // CLOCKS
  // aclk rises with every other clk rise.
  logic clk;
  logic aclk;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      aclk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      #HALF_PERIOD;
      clk = 1'b1;
      aclk = 1'b0;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // DESIGN UNDER TEST
  logic rst_n;
  logic aresetn;

  logic [NUM_CLIENTS-1:0]                 req_valid;
  logic [NUM_CLIENTS-1:0]                 req_ready;
  logic [NUM_CLIENTS-1:0]                 req_write;
  logic [NUM_CLIENTS-1:0][ADDR_BITS-1:0]  req_addr;
  logic [NUM_CLIENTS-1:0][BE_BITS-1:0]    req_be;
  logic [NUM_CLIENTS-1:0][WORD_BITS-1:0]  req_wdata;
  logic [NUM_CLIENTS-1:0]                 rsp_valid;
  logic [NUM_CLIENTS-1:0][WORD_BITS-1:0]  rsp_rdata;
  logic [NUM_CLIENTS-1:0][1:0]            rsp_status;

  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic err_ce;
  logic err_ue;
  logic err_repair;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  ocm dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .c0_req_valid   (req_valid[0]),
    .c0_req_ready   (req_ready[0]),
    .c0_req_write   (req_write[0]),
    .c0_req_addr    (req_addr[0]),
    .c0_req_be      (req_be[0]),
    .c0_req_wdata   (req_wdata[0]),
    .c0_rsp_valid   (rsp_valid[0]),
    .c0_rsp_rdata   (rsp_rdata[0]),
    .c0_rsp_status  (rsp_status[0]),
    .c1_req_valid   (req_valid[1]),
    .c1_req_ready   (req_ready[1]),
    .c1_req_write   (req_write[1]),
    .c1_req_addr    (req_addr[1]),
    .c1_req_be      (req_be[1]),
    .c1_req_wdata   (req_wdata[1]),
    .c1_rsp_valid   (rsp_valid[1]),
    .c1_rsp_rdata   (rsp_rdata[1]),
    .c1_rsp_status  (rsp_status[1]),
    .c2_req_valid   (req_valid[2]),
    .c2_req_ready   (req_ready[2]),
    .c2_req_write   (req_write[2]),
    .c2_req_addr    (req_addr[2]),
    .c2_req_be      (req_be[2]),
    .c2_req_wdata   (req_wdata[2]),
    .c2_rsp_valid   (rsp_valid[2]),
    .c2_rsp_rdata   (rsp_rdata[2]),
    .c2_rsp_status  (rsp_status[2]),
    .c3_req_valid   (req_valid[3]),
    .c3_req_ready   (req_ready[3]),
    .c3_req_write   (req_write[3]),
    .c3_req_addr    (req_addr[3]),
    .c3_req_be      (req_be[3]),
    .c3_req_wdata   (req_wdata[3]),
    .c3_rsp_valid   (rsp_valid[3]),
    .c3_rsp_rdata   (rsp_rdata[3]),
    .c3_rsp_status  (rsp_status[3]),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .err_ce         (err_ce),
    .err_ue         (err_ue),
    .err_repair     (err_repair),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // BANK ERROR LEVELS AT THE PARTITION PINS
  logic [NUM_BANKS-1:0] bank_error;

  assign bank_error = {dut.u_bank3.rsp_entry_error, dut.u_bank2.rsp_entry_error,
                       dut.u_bank1.rsp_entry_error, dut.u_bank0.rsp_entry_error};

  // CHECKS
  int checks = 0;
  int failures = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      if (failures <= 10) begin
        $display("mismatch at %0t: %s", $realtime, what);
      end
    end
  endtask

  // REFERENCE MEMORY
  // Every word reads as zero after the zero fill.
  logic [WORD_BITS-1:0] model [logic [ADDR_BITS-1:0]];

  function automatic logic [WORD_BITS-1:0] model_read(input logic [ADDR_BITS-1:0] addr);
    return model.exists(addr) ? model[addr] : '0;
  endfunction

  function automatic logic [WORD_BITS-1:0] byte_mask(input logic [BE_BITS-1:0] be);
    logic [WORD_BITS-1:0] mask;
    for (int i = 0; i < BE_BITS; i++) begin
      mask[8*i +: 8] = {8{be[i]}};
    end
    return mask;
  endfunction

  // RESPONSE SCOREBOARD
  // A request to a bank is refused exactly when the crossbar's registered copy
  // of the bank's error is high at its grant. Requests here are granted at the
  // edge after acceptance, so that copy is the pin level seen at acceptance.
  typedef struct {
    int                   accepted;
    logic                 write;
    logic [ADDR_BITS-1:0] addr;
    logic [BE_BITS-1:0]   be;
    logic [WORD_BITS-1:0] wdata;
    logic                 refused;
  } pending_t;

  pending_t pending [NUM_CLIENTS][$];
  int       edge_count = 0;
  int       accepted_at [NUM_CLIENTS];
  int       refused_responses = 0;
  int       served_responses = 0;

  always @(posedge clk) begin
    edge_count++;

    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (rst_n && rsp_valid[c]) begin
        if (pending[c].size() == 0) begin
          check(1'b0, $sformatf("client %0d response without a request", c));
        end else begin
          pending_t request;
          logic [WORD_BITS-1:0] expected;
          request = pending[c].pop_front();
          check(edge_count == request.accepted + READ_LATENCY,
                $sformatf("client %0d address 0x%03h accepted at edge %0d answered at edge %0d",
                          c, request.addr, request.accepted, edge_count));
          if (request.refused) begin
            refused_responses++;
            check(rsp_status[c] == RSP_REFUSED,
                  $sformatf("client %0d address 0x%03h status %0d, expected refused", c, request.addr, rsp_status[c]));
            check(rsp_rdata[c] == '0,
                  $sformatf("client %0d address 0x%03h refused with nonzero data", c, request.addr));
          end else begin
            served_responses++;
            expected = request.write ? '0 : model_read(request.addr);
            check(rsp_status[c] == RSP_OK,
                  $sformatf("client %0d address 0x%03h status %0d, expected 0", c, request.addr, rsp_status[c]));
            check(rsp_rdata[c] == expected,
                  $sformatf("client %0d address 0x%03h data mismatch", c, request.addr));
            if (request.write) begin
              model[request.addr] = (model_read(request.addr) & ~byte_mask(request.be))
                                    | (request.wdata & byte_mask(request.be));
            end
          end
        end
      end
    end

    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (pending[c].size() > 0 && pending[c][0].accepted + READ_LATENCY < edge_count) begin
        check(1'b0, $sformatf("client %0d response missing for address 0x%03h", c, pending[c][0].addr));
        void'(pending[c].pop_front());
      end
    end

    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (rst_n && req_valid[c] && req_ready[c]) begin
        pending_t request;
        request.accepted = edge_count;
        request.write    = req_write[c];
        request.addr     = req_addr[c];
        request.be       = req_be[c];
        request.wdata    = req_wdata[c];
        request.refused  = bank_error[req_addr[c][1:0]];
        pending[c].push_back(request);
        accepted_at[c] = edge_count;
      end
    end
  end

  // ERR_REPAIR AGAINST THE ERROR LEVEL
  int   steady = 0;
  logic previous_error = 1'b0;
  logic opened = 1'b0;

  always @(posedge clk) begin
    if (opened) begin
      if (|bank_error == previous_error) begin
        steady++;
      end else begin
        steady = 0;
      end
      previous_error = |bank_error;
      if (steady >= STEADY_EDGES) begin
        check(err_repair == previous_error,
              $sformatf("err_repair %b with the entry error %b", err_repair, previous_error));
      end
    end
  end

  // CLIENT DRIVER
  // Requests are driven at the falling edge and held until accepted.
  task automatic send(input int c, input logic write, input logic [ADDR_BITS-1:0] addr,
                      input logic [BE_BITS-1:0] be = '1, input logic [WORD_BITS-1:0] data = '0);
    req_valid[c] = 1'b1;
    req_write[c] = write;
    req_addr[c]  = addr;
    req_be[c]    = be;
    req_wdata[c] = data;
    do begin
      @(posedge clk);
    end while (!req_ready[c]);
    @(negedge clk);
    req_valid[c] = 1'b0;
  endtask

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] word;
    for (int i = 0; i < WORD_BITS / 32; i++) begin
      word[32*i +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic logic [ADDR_BITS-1:0] address_in(input int bank);
    return {10'($urandom_range(0, 1023)), 2'(bank)};
  endfunction

  // Each cycle the clients take a random rotation of the banks and some stay
  // idle, so no two clients meet on a bank and every grant is immediate. Byte
  // writes go only to the refused bank, because a merge write on a served bank
  // holds a later slot and would delay the next request by a cycle.
  task automatic mixed_traffic(input int cycles, input int refused_bank);
    for (int t = 0; t < cycles; t++) begin
      int rotation;
      rotation = $urandom_range(0, NUM_BANKS - 1);
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        int bank;
        bank = (c + rotation) % NUM_BANKS;
        req_valid[c] = $urandom_range(0, 3) != 0;
        req_write[c] = $urandom_range(0, 1) != 0;
        req_addr[c]  = address_in(bank);
        req_be[c]    = (bank == refused_bank && $urandom_range(0, 1) != 0) ? BE_BITS'($urandom()) : '1;
        req_wdata[c] = random_word();
      end
      @(posedge clk);
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        check(!req_valid[c] || req_ready[c], $sformatf("client %0d not ready in mixed traffic", c));
      end
      @(negedge clk);
    end
    req_valid = '0;
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size()) != 0
           && limit < 100) begin
      @(negedge clk);
      limit++;
    end
    check(limit < 100, "responses drained");
    repeat (4) @(negedge clk);
  endtask

  // CONTROL PORT
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge aclk);
    @(negedge clk);
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = 4'hF;
    do begin
      @(posedge aclk);
    end while (!(awready && wready));
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    do begin
      @(posedge aclk);
    end while (!bvalid);
    check(bresp == 2'd0, $sformatf("write of 0x%03h answered %0d", addr, bresp));
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge aclk);
    @(negedge clk);
    arvalid = 1'b1;
    araddr  = addr;
    do begin
      @(posedge aclk);
    end while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
    rready  = 1'b1;
    do begin
      @(posedge aclk);
    end while (!rvalid);
    data = rdata;
    check(rresp == 2'd0, $sformatf("read of 0x%03h answered %0d", addr, rresp));
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic expect_status_bit(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    axi_read(12'h00C, status);
    check(status[bit_index] == value, $sformatf("STATUS[%0d] = %b %s", bit_index, status[bit_index], what));
  endtask

  // ERROR CONTROL
  // The stub loads the level at the next rising edge. Return just after that
  // edge, so the caller is in the first cycle with the error at the pins.
  task automatic set_entry_error(input int bank, input bit level);
    entry_error[bank] = level;
    @(posedge clk);
    @(negedge clk);
    check(bank_error[bank] == level, $sformatf("bank %0d error pin follows the testbench", bank));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0]            status;
    logic [ADDR_BITS-1:0]   kept_addr [NUM_CLIENTS];
    int                     scrubs_before [NUM_BANKS];
    int                     accesses_before [NUM_BANKS];
    int                     boundary_edge;

    rst_n     = 1'b0;
    aresetn   = 1'b0;
    req_valid = '0;
    req_write = '0;
    req_addr  = '0;
    req_be    = '0;
    req_wdata = '0;
    awvalid   = 1'b0;
    awaddr    = '0;
    wvalid    = 1'b0;
    wdata     = '0;
    wstrb     = '0;
    bready    = 1'b0;
    arvalid   = 1'b0;
    araddr    = '0;
    rready    = 1'b0;

    // RESET AND RESTORE
    repeat (8) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge clk);
    axi_write(12'h008, 32'h2);
    status = '0;
    for (int poll = 0; poll < 400 && !status[0]; poll++) begin
      axi_read(12'h00C, status);
    end
    check(status[0] == 1'b1, "memory open after the restore");
    opened = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      check(bist_writes[b] == (1 << BANK_ADDR_BITS), $sformatf("bank %0d zero-filled by %0d writes", b, bist_writes[b]));
    end
    check(status[5] == 1'b0, "STATUS[5] clear before the error");
    @(negedge clk);
    check(req_ready == '1, "clients ready after the restore");

    // SCRUBBING ON
    axi_write(12'h004, 32'd16);
    axi_write(12'h000, 32'h1);

    // TRAFFIC BEFORE THE ERROR
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      kept_addr[c] = address_in(REFUSED_BANK);
      send(c, 1'b1, kept_addr[c], '1, random_word());
    end
    mixed_traffic(200, -1);
    drain();
    check(err_repair == 1'b0, "err_repair low before the error");

    // ERROR RISES
    set_entry_error(REFUSED_BANK, 1'b1);
    boundary_edge = edge_count;
    send(1, 1'b0, kept_addr[1]);
    check(accepted_at[1] == boundary_edge + 1, "request in the first cycle after the rise accepted at once");
    send(2, 1'b1, kept_addr[2], '1, random_word());
    drain();
    check(refused_responses == 2, $sformatf("%0d refused responses after the rise", refused_responses));

    // A scrub read granted just before the rise may still reach the bank, so
    // the counts start only now.
    for (int b = 0; b < NUM_BANKS; b++) begin
      scrubs_before[b] = scrub_reads[b];
      accesses_before[b] = accesses[b];
    end

    // REFUSED OPERATIONS FROM EVERY CLIENT
    // Back to back, one per cycle, read, full write and byte write.
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      send(c, 1'b0, kept_addr[c]);
      send(c, 1'b1, kept_addr[c], '1, random_word());
      send(c, 1'b1, kept_addr[c], 32'h0000_FF0F, random_word());
    end
    drain();
    check(err_repair == 1'b1, "err_repair high with the error");
    expect_status_bit(5, 1'b1, "with the error");

    // MIXED TRAFFIC WITH THE ERROR
    mixed_traffic(400, REFUSED_BANK);
    drain();
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b == REFUSED_BANK) begin
        check(accesses[b] == accesses_before[b], $sformatf("bank %0d took %0d accesses with the error",
                                                          b, accesses[b] - accesses_before[b]));
      end else begin
        check(accesses[b] > accesses_before[b] + 100, $sformatf("bank %0d served with bank %0d refused", b, REFUSED_BANK));
        check(scrub_reads[b] > scrubs_before[b], $sformatf("bank %0d scrubbed with bank %0d refused", b, REFUSED_BANK));
      end
    end
    check(refused_arrivals[REFUSED_BANK] == 0, "no access reached the refused bank");
    expect_status_bit(5, 1'b1, "after the traffic");

    // ERROR FALLS
    set_entry_error(REFUSED_BANK, 1'b0);
    boundary_edge = edge_count;
    accesses_before[REFUSED_BANK] = accesses[REFUSED_BANK] - scrub_reads[REFUSED_BANK];
    scrubs_before[REFUSED_BANK] = scrub_reads[REFUSED_BANK];
    refused_responses = 0;
    send(3, 1'b0, kept_addr[3]);
    check(accepted_at[3] == boundary_edge + 1, "request in the first cycle after the fall accepted at once");
    drain();
    check(refused_responses == 0, "request after the fall served");
    check(accesses[REFUSED_BANK] - scrub_reads[REFUSED_BANK] == accesses_before[REFUSED_BANK] + 1,
          "request after the fall reached the bank");
    check(err_repair == 1'b0, "err_repair low after the error");
    expect_status_bit(5, 1'b0, "after the error");

    // TRAFFIC AFTER THE ERROR
    // The words written before the error must have survived the refused writes.
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      send(c, 1'b0, kept_addr[c]);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      send(b, 1'b1, address_in(b), BE_BITS'($urandom()), random_word());
    end
    drain();
    mixed_traffic(300, -1);
    drain();
    check(scrub_reads[REFUSED_BANK] > scrubs_before[REFUSED_BANK], "refused bank scrubbed again after the error");
    check(refused_responses == 0, $sformatf("%0d refused responses after the error", refused_responses));
    check(refused_arrivals[REFUSED_BANK] == 0, "no access reached the bank while refused");
    check(served_responses > 500, $sformatf("%0d served responses", served_responses));

    // RESULT
    if (failures == 0) begin
      $display("ocm_refuse_tb: %0d checks PASS", checks);
    end else begin
      $error("ocm_refuse_tb: %0d of %0d checks failed", failures, checks);
      $display("ocm_refuse_tb: FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $error("ocm_refuse_tb: timeout");
    $display("ocm_refuse_tb: FAIL");
    $finish;
  end

endmodule
