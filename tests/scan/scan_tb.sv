// Scan shift through every chain of the stitched netlists, then both resets and March LR.
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int CHAINS       = 24;
  localparam int MARGIN       = 64;
  localparam int AXI_TIMEOUT  = 2000;     // aclk cycles
  localparam int BIST_TIMEOUT = 40000;    // clk cycles
  localparam int RESET_CYCLES = 16;

  localparam bit [11:0] REG_COMMAND = 12'h008;
  localparam bit [11:0] REG_STATUS  = 12'h00C;
  localparam int STATUS_OPEN = 0;
  localparam int STATUS_DONE = 2;

  // CLOCKS
  // Both clocks run at 10 ns in shift. In functional mode aclk rises with every
  // other rise of clk. The netlists are simulated without delays, so the
  // functional period only sets the time scale.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  bit shift_clocks = 1'b1;

  always begin
    #5 clk = 1'b1;
    aclk = shift_clocks ? 1'b1 : ~aclk;
    #5 clk = 1'b0;
    if (shift_clocks)
      aclk = 1'b0;
  end

  // PORTS
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         req_valid  [4] = '{default: 1'b0};
  logic         req_ready  [4];
  logic         req_write  [4] = '{default: 1'b0};
  logic [11:0]  req_addr   [4] = '{default: '0};
  logic [31:0]  req_be     [4] = '{default: '0};
  logic [255:0] req_wdata  [4] = '{default: '0};
  logic         rsp_valid  [4];
  logic [255:0] rsp_rdata  [4];
  logic [1:0]   rsp_status [4];

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic err_ce;
  logic err_ue;
  logic err_repair;

  ocm u_ocm (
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
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .err_ce         (err_ce),
    .err_ue         (err_ue),
    .err_repair     (err_repair),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("scan_sim: %s", message);
  endtask

  // SHIFT PATTERN
  // Each chain gets a pseudo-random run and then zeros with a single one. The
  // run fixes the length to the bit, and the single one shows it plainly.
  int shortest;
  int longest;
  int stream_length;
  bit stream [CHAINS][];

  function automatic void make_streams();
    bit [15:0] lfsr;
    shortest = CHAIN_LENGTH[0];
    longest = CHAIN_LENGTH[0];
    foreach (CHAIN_LENGTH[chain]) begin
      shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    stream_length = 2 * (longest + MARGIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[stream_length];
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3D);
      for (int position = 0; position < longest + MARGIN; position++) begin
        stream[chain][position] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      for (int position = longest + MARGIN; position < stream_length; position++)
        stream[chain][position] = position == longest + MARGIN + 3 + chain;
    end
  endfunction

  function automatic bit stream_bit(input int chain, input int position);
    return position < stream_length ? stream[chain][position] : 1'b0;
  endfunction

  // FLUSH
  // Bit t of a chain's stream enters at edge t. With L flops it is at scan_out
  // from edge t + L - 1, inverted when the chain holds an odd number of
  // inversions. Every flop starts unknown, so scan_out must stay unknown until
  // then, and a chain that is known earlier is shorter than its netlist.
  int first_known [CHAINS];
  int mismatches  [CHAINS];

  task automatic flush();
    int position;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, 0);
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end
    for (int shift = 0; shift < stream_length + longest; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = shift - CHAIN_LENGTH[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = shift;
        if (CHAIN_LENGTH[chain] > 0 && position >= 0 && position < stream_length) begin
          expected = stream[chain][position] ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("scan_sim: chain %0d after %0d shifts: scan_out %b, expected %b",
                       chain, shift + 1, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, shift + 1);
      end
    end
  endtask

  task automatic check_flush(output int flushed);
    flushed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0)
        fail($sformatf("chain %0d: no length, the netlist trace found it broken", chain));
      else if (mismatches[chain] != 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong at scan_out, expected length %0d %s",
                       chain, mismatches[chain], stream_length, CHAIN_LENGTH[chain],
                       CHAIN_INVERTED[chain] ? "inverted" : "true"));
      else if (first_known[chain] != CHAIN_LENGTH[chain] - 1)
        fail($sformatf("chain %0d: scan_out known after %0d shifts, expected %0d",
                       chain, first_known[chain] + 1, CHAIN_LENGTH[chain]));
      else
        flushed++;
    end
  endtask

  // CONTROL PORT
  function automatic logic axi_flag(input string name);
    case (name)
      "bvalid":  return s_axil_bvalid;
      "arready": return s_axil_arready;
      "rvalid":  return s_axil_rvalid;
      default:   return s_axil_awready & s_axil_wready;
    endcase
  endfunction

  task automatic wait_aclk(input string name);
    int cycles = 0;
    do begin
      @(posedge aclk);
      if (++cycles > AXI_TIMEOUT) begin
        fail({"time-out waiting for ", name});
        return;
      end
    end while (axi_flag(name) !== 1'b1);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data);
    @(negedge aclk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    wait_aclk("awready and wready");
    @(negedge aclk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    wait_aclk("bvalid");
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("write of 0x%03h answered %b", address, s_axil_bresp));
    @(negedge aclk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, output logic [31:0] data);
    @(negedge aclk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    wait_aclk("arready");
    @(negedge aclk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    wait_aclk("rvalid");
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("read of 0x%03h answered %b", address, s_axil_rresp));
    @(negedge aclk);
    s_axil_rready = 1'b0;
  endtask

  // CLIENT READ
  task automatic client_read(input int client, input bit [11:0] address);
    int cycles = 0;
    @(negedge clk);
    req_valid[client] = 1'b1;
    req_write[client] = 1'b0;
    req_addr[client] = address;
    do begin
      @(posedge clk);
      if (++cycles > 100) begin
        fail($sformatf("client %0d: request to 0x%03h never accepted", client, address));
        @(negedge clk);
        req_valid[client] = 1'b0;
        return;
      end
    end while (req_ready[client] !== 1'b1);
    @(negedge clk);
    req_valid[client] = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      if (++cycles > 100) begin
        fail($sformatf("client %0d: no response from 0x%03h", client, address));
        return;
      end
    end while (rsp_valid[client] !== 1'b1);
    if (rsp_rdata[client] !== '0 || rsp_status[client] !== 2'b00)
      fail($sformatf("client %0d: word 0x%03h reads %h with status %b", client, address,
                     rsp_rdata[client], rsp_status[client]));
  endtask

  // SEQUENCE
  initial begin
    int flushed;
    int cycles;
    logic [31:0] status;

    make_streams();
    $display("scan_sim: shifting %0d chains, %0d to %0d flops, %0d shifts", CHAINS,
             shortest, longest, stream_length + longest);
    flush();
    check_flush(flushed);
    $display("scan_sim: %0d of %0d chains flushed at %0t", flushed, CHAINS, $time);

    // Leave shift at a falling edge, reset both domains, then run March LR.
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    shift_clocks = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    axi_write(REG_COMMAND, 32'h1);
    cycles = 0;
    do begin
      repeat (256) @(posedge clk);
      cycles += 256;
      axi_read(REG_STATUS, status);
    end while (status[STATUS_DONE] !== 1'b1 && cycles < BIST_TIMEOUT);
    if (status[STATUS_DONE] !== 1'b1)
      fail($sformatf("March LR not done after %0d cycles, STATUS %h", cycles, status));
    else if (status[STATUS_OPEN] !== 1'b1)
      fail($sformatf("memory not open after March LR, STATUS %h", status));
    else
      $display("scan_sim: March LR done within %0d cycles, STATUS %h", cycles, status);

    // Words in every bank, row group and client.
    foreach (req_valid[client])
      for (int word = 0; word < 8; word++)
        client_read(client, 12'(client * 1031 + word * 517));

    if (errors == 0 && flushed == CHAINS)
      $display("scan_sim: %0d chains flushed, PASS", flushed);
    else
      $display("scan_sim: %0d of %0d chains flushed, %0d errors, FAIL", flushed, CHAINS, errors);
    $finish;
  end

  // Time-out of the whole run: shifts, resets and March LR with margin.
  initial begin
    #(64'd10 * (64'd20000 + 64'd2 * BIST_TIMEOUT) * 1ns);
    $fatal(1, "scan_sim: time-out, FAIL");
  end

endmodule
