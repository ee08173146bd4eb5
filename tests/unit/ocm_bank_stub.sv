// Bank partition stand-in whose repair entry error is set by the testbench.
package ocm_bank_stub_pkg;

  import ocm_pkg::*;

  // TESTBENCH CONTROLS
  bit entry_error [NUM_BANKS];              // level driven on rsp_entry_error

  // COUNTS FOR THE TESTBENCH
  int accesses [NUM_BANKS];                 // read, write, merge and scrub read loaded
  int scrub_reads [NUM_BANKS];
  int bist_writes [NUM_BANKS];
  int refused_arrivals [NUM_BANKS];         // accesses the crossbar should have refused

endpackage

module ocm_bank
  import ocm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          req_valid,
  input  logic [3:0]                    req_op,
  input  logic [BANK_ADDR_BITS-1:0]     req_addr,
  input  logic [BE_BITS-1:0]            req_be,
  input  logic [WORD_BITS-1:0]          req_wdata,
  output logic                          rsp_valid,
  output logic [WORD_BITS-1:0]          rsp_rdata,
  output logic [STATUS_BITS-1:0]        rsp_status,
  output logic                          rsp_entry_error,
  input  logic                          scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out
);

  import ocm_bank_stub_pkg::*;

  assign scan_out = '0;

  // BANK NUMBER FROM THE INSTANCE NAME
  int bank;

  initial begin
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") begin
        bank = int'(path.getc(i + 6)) - int'("0");
      end
    end
    if (bank < 0 || bank >= NUM_BANKS) begin
      $fatal(1, "%m: no bank number in the instance name");
    end
  end

  // STATE
  logic [WORD_BITS-1:0]  memory [1 << BANK_ADDR_BITS];
  logic [ENTRY_BITS-1:0] entry [GROUPS];

  // INPUT REGISTER
  logic                      in_valid;
  logic [3:0]                in_op;
  logic [BANK_ADDR_BITS-1:0] in_addr;
  logic [BE_BITS-1:0]        in_be;
  logic [WORD_BITS-1:0]      in_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
    in_op    <= req_op;
    in_addr  <= req_addr;
    in_be    <= req_be;
    in_wdata <= req_wdata;
  end

  // ACCESS
  // Merge writes update the word at the access slot instead of at t+5. The
  // crossbar holds every request to the address until the write-back, so no
  // caller can tell the difference.
  logic [WORD_BITS-1:0]   bytes_mask;
  logic [WORD_BITS-1:0]   access_rdata;
  logic [STATUS_BITS-1:0] access_status;

  always_comb begin
    for (int i = 0; i < BE_BITS; i++) begin
      bytes_mask[8*i +: 8] = {8{in_be[i]}};
    end
  end

  always_comb begin
    access_rdata = '0;
    access_status = '0;
    case (in_op)
      OP_READ:      access_rdata = memory[in_addr];
      OP_BIST_READ: access_status[0] = memory[in_addr] != {WORD_BITS{in_wdata[0]}};
      OP_CFG_READ:  access_rdata = WORD_BITS'({rsp_entry_error, entry[in_addr[9:8]]});
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        entry[g] <= '0;
      end
    end else if (in_valid) begin
      case (in_op)
        OP_WRITE:      memory[in_addr] <= in_wdata;
        OP_MERGE:      memory[in_addr] <= (memory[in_addr] & ~bytes_mask) | (in_wdata & bytes_mask);
        OP_BIST_WRITE: memory[in_addr] <= {WORD_BITS{in_wdata[0]}};
        OP_CFG_WRITE:  entry[in_addr[9:8]] <= in_wdata[ENTRY_BITS-1:0];
        default: ;
      endcase
    end
  end

  // RESPONSE PIPELINE
  logic [3:1]                        stage_valid;
  logic [2:1][WORD_BITS-1:0]         stage_rdata;
  logic [2:1][STATUS_BITS-1:0]       stage_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], in_valid};
    end
    stage_rdata[1]  <= access_rdata;
    stage_status[1] <= access_status;
    stage_rdata[2]  <= stage_rdata[1];
    stage_status[2] <= stage_status[1];
    rsp_rdata       <= stage_rdata[2];
    rsp_status      <= stage_status[2];
  end

  assign rsp_valid = stage_valid[3];

  // ENTRY ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_entry_error <= 1'b0;
    end else begin
      rsp_entry_error <= entry_error[bank];
    end
  end

  // ACCESS COUNTS
  // The crossbar registers the error before its grant and registers the
  // request after it, so an access loaded at edge t was granted against the
  // level of edge t-3. Accesses granted before the crossbar saw the error are
  // therefore not counted as refused arrivals.
  logic [1:0] error_history;
  logic       access_kind;

  assign access_kind = req_op inside {OP_READ, OP_WRITE, OP_MERGE, OP_SCRUB_READ};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_history <= '0;
    end else begin
      error_history <= {error_history[0], rsp_entry_error};
    end
  end

  always @(posedge clk) begin
    if (rst_n && req_valid) begin
      if (access_kind) begin
        accesses[bank]++;
      end
      if (req_op == OP_SCRUB_READ) begin
        scrub_reads[bank]++;
      end
      if (req_op == OP_BIST_WRITE) begin
        bist_writes[bank]++;
      end
      if (access_kind && error_history[1]) begin
        refused_arrivals[bank]++;
        if (refused_arrivals[bank] <= 3) begin
          $error("%m: operation %0d at address 0x%03h reached the bank with its entry error up", req_op, req_addr);
        end
      end
    end
  end

endmodule
