// Memory bank partition with four ECC-protected row groups and their column repair.
module ocm_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [3:0]   req_op,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_be,
  input  logic [255:0] req_wdata,
  output logic         rsp_valid,
  output logic [255:0] rsp_rdata,
  output logic [17:0]  rsp_status,
  output logic         rsp_entry_error,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int MERGE_INDEX_BITS = ocm_bank_pkg::index_bits(ocm_pkg::MERGE_ENTRIES);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // LOCAL RESET
  // rst_n arrives late in the cycle, so the bank state is reset from registered copies and
  // leaves reset one cycle after the port. The top sends no operation until two cycles after
  // its own reset. The response flags still take rst_n directly, and the SRAM enables and the
  // response data wait for the copies, so the ports and the memory see no difference.
  logic pipe_rst_n;        // stages B to R
  logic response_rst_n;    // stage D, merge hold and write-back
  logic entry_rst_n;       // repair entries
  logic repair_rst_n;      // fail vector and allocator

  always_ff @(posedge clk) begin
    pipe_rst_n <= rst_n;
    response_rst_n <= rst_n;
    entry_rst_n <= rst_n;
    repair_rst_n <= rst_n;
  end

  // REPAIR ENTRIES
  logic [3:0][20:0] entry;
  logic [3:0]       entry_uncorrectable;
  logic             config_write;
  logic [1:0]       config_group;
  logic [20:0]      config_entry;
  logic             repair_write;
  logic [1:0]       repair_group;
  logic [20:0]      repair_entry;

  ocm_entry_store u_entries (
    .clk           (clk),
    .rst_n         (entry_rst_n),
    .config_write  (config_write),
    .config_group  (config_group),
    .config_entry  (config_entry),
    .repair_write  (repair_write),
    .repair_group  (repair_group),
    .repair_entry  (repair_entry),
    .entry         (entry),
    .uncorrectable (entry_uncorrectable)
  );

  // STAGE B
  logic         b_valid;
  logic [3:0]   b_op;
  logic [9:0]   b_addr;
  logic [19:0]  b_steer;
  logic [1:0]   b_entry_flags;   // uncorrectable, unrepairable
  logic [31:0]  b_be;
  logic [255:0] b_wdata;
  logic         b_clk;

  // The failed columns of the addressed row group are taken at the input, so that
  // the entry check stays off the full-write path to the macros. A config read answers
  // with the entry taken here, because a config write loaded after it may change the
  // entry before the read reaches R.
  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      b_valid <= 1'b0;
      b_op <= '0;
      b_addr <= '0;
      b_steer <= '0;
      b_entry_flags <= '0;
    end else begin
      b_valid <= req_valid;
      b_op <= req_op;
      b_addr <= req_addr;
      b_steer <= entry[req_addr[9:8]][19:0];
      b_entry_flags <= {entry_uncorrectable[req_addr[9:8]], entry[req_addr[9:8]][20]};
    end
  end

  ocm_icg u_gate_b (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_be <= req_be;
    b_wdata <= req_wdata;
  end

  // B DECODE
  logic       b_sram_read;
  logic       b_full_write;
  logic       b_bist_write;
  logic       b_bist;
  logic       b_merge;
  logic       b_repair;
  logic [1:0] b_group;
  logic [7:0] b_row;

  assign b_sram_read = b_valid && (b_op == ocm_pkg::OP_READ || b_op == ocm_pkg::OP_MERGE
                                   || b_op == ocm_pkg::OP_SCRUB_READ || b_op == ocm_pkg::OP_BIST_READ);
  assign b_full_write = b_valid && (b_op == ocm_pkg::OP_WRITE);
  assign b_bist_write = b_valid && (b_op == ocm_pkg::OP_BIST_WRITE);
  assign b_bist = (b_op == ocm_pkg::OP_BIST_WRITE) || (b_op == ocm_pkg::OP_BIST_READ);
  assign b_merge = b_valid && (b_op == ocm_pkg::OP_MERGE);
  assign b_repair = b_valid && (b_op == ocm_pkg::OP_REPAIR);
  assign b_group = b_addr[9:8];
  assign b_row = b_addr[7:0];

  assign config_write = b_valid && (b_op == ocm_pkg::OP_CFG_WRITE);
  assign config_group = b_group;
  assign config_entry = b_wdata[20:0];

  // MERGE ENTRIES
  logic [MERGE_INDEX_BITS-1:0] merge_load_index;
  logic [MERGE_INDEX_BITS-1:0] merge_read_index;
  logic [31:0]                 merge_be;
  logic [255:0]                merge_wdata;

  ocm_merge_store u_merge (
    .clk        (clk),
    .rst_n      (pipe_rst_n),
    .scan_en    (scan_en),
    .load       (b_merge),
    .load_be    (b_be),
    .load_wdata (b_wdata),
    .load_index (merge_load_index),
    .read_index (merge_read_index),
    .read_be    (merge_be),
    .read_wdata (merge_wdata)
  );

  // FULL WRITE ENCODE
  logic [3:0][7:0] b_check;
  logic [287:0]    b_logical;

  for (genvar c = 0; c < 4; c++) begin : g_b_encode
    ocm_ecc_encode u_encode (
      .data  (b_wdata[64 * c +: 64]),
      .check (b_check[c])
    );
    for (genvar k = 0; k < 72; k++) begin : g_bit
      if (k < 64) begin : g_data
        assign b_logical[4 * k + c] = b_wdata[64 * c + k];
      end else begin : g_check
        assign b_logical[4 * k + c] = b_check[c][k - 64];
      end
    end
  end

  // SRAM REQUEST
  // The crossbar leaves the write-back slot free, so the write-back needs no arbitration here.
  logic         wb_valid;
  logic [9:0]   wb_addr;
  logic [19:0]  wb_steer;
  logic [287:0] wb_logical;
  logic         sram_enable;
  logic         sram_write;
  logic [1:0]   sram_group;
  logic [7:0]   sram_row;
  logic [19:0]  write_steer;
  logic [287:0] write_logical;
  logic [289:0] write_physical;
  logic [289:0] sram_wdata;

  assign sram_enable = pipe_rst_n && (wb_valid || b_sram_read || b_full_write || b_bist_write);
  assign sram_write = wb_valid || b_full_write || b_bist_write;
  assign sram_group = wb_valid ? wb_addr[9:8] : b_group;
  assign sram_row = wb_valid ? wb_addr[7:0] : b_row;

  assign write_steer = wb_valid ? wb_steer : b_steer;
  assign write_logical = wb_valid ? wb_logical : b_logical;

  ocm_steer_write u_steer_write (
    .logical     (write_logical),
    .fail0       (write_steer[8:0]),
    .fail0_valid (write_steer[9]),
    .fail1       (write_steer[18:10]),
    .fail1_valid (write_steer[19]),
    .physical    (write_physical)
  );

  assign sram_wdata = (b_bist_write && !wb_valid) ? {290{b_wdata[0]}} : write_physical;

  // The crossbar keeps the write-back slot free. The check waits for a reset that has been seen, since the state is X
  // at power-up in four-state simulation and random in two-state simulation, where the reset copy may start at 1.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (pipe_rst_n === 1'b0)
      reset_seen <= 1'b1;

  write_back_slot_free: assert property (@(posedge clk) disable iff (pipe_rst_n !== 1'b1 || !reset_seen)
                                         !(wb_valid && (b_sram_read || b_full_write || b_bist_write)));

  // ROW GROUPS
  logic [3:0][289:0] group_rdata;

  ocm_row_group u_group0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable && (sram_group == 2'd0)),
    .write      (sram_write),
    .row        (sram_row),
    .write_data (sram_wdata),
    .read_data  (group_rdata[0])
  );

  ocm_row_group u_group1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable && (sram_group == 2'd1)),
    .write      (sram_write),
    .row        (sram_row),
    .write_data (sram_wdata),
    .read_data  (group_rdata[1])
  );

  ocm_row_group u_group2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable && (sram_group == 2'd2)),
    .write      (sram_write),
    .row        (sram_row),
    .write_data (sram_wdata),
    .read_data  (group_rdata[2])
  );

  ocm_row_group u_group3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable && (sram_group == 2'd3)),
    .write      (sram_write),
    .row        (sram_row),
    .write_data (sram_wdata),
    .read_data  (group_rdata[3])
  );

  // STAGE M
  // The read select and the steering registers are repeated for each slice of 32 logical
  // columns, so that each copy drives only nearby gates.
  localparam int SLICES = 9;
  localparam int SLICE_WIDTH = 288 / SLICES;

  logic                        m_valid;
  logic [3:0]                  m_op;
  logic [9:0]                  m_addr;
  logic                        m_pattern;
  logic [MERGE_INDEX_BITS-1:0] m_merge_index;
  logic                        m_read;
  logic [SLICES-1:0][19:0]     m_steer;
  logic [1:0]                  m_entry_flags;
  logic [SLICES-1:0][3:0]      m_read_group;   // one-hot, only after a read access

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      m_valid <= 1'b0;
      m_op <= '0;
      m_addr <= '0;
      m_pattern <= 1'b0;
      m_merge_index <= '0;
      m_read <= 1'b0;
      m_steer <= '0;
      m_entry_flags <= '0;
      m_read_group <= '0;
    end else begin
      m_valid <= b_valid;
      m_op <= b_op;
      m_addr <= b_addr;
      m_pattern <= b_wdata[0];
      m_merge_index <= merge_load_index;
      m_read <= b_sram_read;
      m_entry_flags <= b_entry_flags;
      for (int s = 0; s < SLICES; s++) begin
        m_steer[s] <= b_bist ? 20'd0 : b_steer;
        for (int g = 0; g < 4; g++) begin
          m_read_group[s][g] <= b_sram_read && (b_group == 2'(g));
        end
      end
    end
  end

  // STAGE R
  logic [289:0] read_physical;
  logic [287:0] read_logical;
  logic         r_valid;
  logic [3:0]   r_op;
  logic [9:0]   r_addr;
  logic         r_pattern;
  logic [MERGE_INDEX_BITS-1:0] r_merge_index;
  logic [19:0]  r_steer;
  logic [1:0]   r_entry_flags;
  logic [289:0] r_data;                  // [287:0] logical, [289:288] raw physical
  logic [3:0][7:0] r_syndrome;
  logic         r_clk;

  // The row-group select is a tree. Groups 0 and 1, and groups 2 and 3, are combined first,
  // so that these gates can sit at the boundary of their two bands and only one bus of each
  // pair reaches the middle of the column. The pair outputs are kept, because synthesis
  // otherwise regroups the OR across all four groups and the select ends up in one place.
  // The two columns beyond the logical ones go with the last slice.
  (* keep *) logic [1:0][289:0] read_pair;

  for (genvar p = 0; p < 290; p++) begin : g_read_select
    localparam int SLICE = (p < 288) ? p / SLICE_WIDTH : SLICES - 1;
    for (genvar h = 0; h < 2; h++) begin : g_pair
      assign read_pair[h][p] = (m_read_group[SLICE][2 * h] && group_rdata[2 * h][p])
                            || (m_read_group[SLICE][2 * h + 1] && group_rdata[2 * h + 1][p]);
    end
    assign read_physical[p] = read_pair[0][p] || read_pair[1][p];
  end

  ocm_steer_read #(
    .SLICES (SLICES)
  ) u_steer_read (
    .physical (read_physical),
    .steer    (m_steer),
    .logical  (read_logical)
  );

  // SYNDROMES
  // The syndromes are formed here, ahead of the R register, to shorten the correction in D.
  logic [3:0][7:0] read_syndrome;

  for (genvar c = 0; c < 4; c++) begin : g_syndrome
    logic [63:0] data;
    logic [7:0]  check;
    logic [7:0]  expected;

    for (genvar k = 0; k < 64; k++) begin : g_data
      assign data[k] = read_logical[4 * k + c];
    end

    for (genvar k = 0; k < 8; k++) begin : g_check
      assign check[k] = read_logical[4 * (64 + k) + c];
    end

    ocm_ecc_encode u_encode (
      .data  (data),
      .check (expected)
    );

    assign read_syndrome[c] = expected ^ check;
  end

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      r_valid <= 1'b0;
      r_op <= '0;
      r_addr <= '0;
      r_pattern <= 1'b0;
      r_merge_index <= '0;
      r_steer <= '0;
      r_entry_flags <= '0;
    end else begin
      r_valid <= m_valid;
      r_op <= m_op;
      r_addr <= m_addr;
      r_pattern <= m_pattern;
      r_merge_index <= m_merge_index;
      r_steer <= m_steer[0];
      r_entry_flags <= m_entry_flags;
    end
  end

  ocm_icg u_gate_r (
    .clk         (clk),
    .enable      (m_read),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= {read_physical[289:288], read_logical};
    r_syndrome <= read_syndrome;
  end

  // DECODE
  logic [3:0][71:0] r_code;
  logic [3:0][63:0] read_data;
  logic [3:0][71:0] error_bit;
  logic [3:0]       corrected;
  logic [3:0]       uncorrectable;

  for (genvar c = 0; c < 4; c++) begin : g_decode
    for (genvar k = 0; k < 72; k++) begin : g_bit
      assign r_code[c][k] = r_data[4 * k + c];
    end

    ocm_ecc_decode u_decode (
      .received      (r_code[c][63:0]),
      .syndrome      (r_syndrome[c]),
      .data          (read_data[c]),
      .error_bit     (error_bit[c]),
      .corrected     (corrected[c]),
      .uncorrectable (uncorrectable[c])
    );
  end

  // ECC STATUS
  logic [17:0] ecc_status;

  always_comb begin
    ecc_status = '0;
    ecc_status[3:0] = corrected;
    ecc_status[7:4] = uncorrectable;
    for (int c = 3; c >= 0; c--) begin
      if (corrected[c] || uncorrectable[c]) begin
        ecc_status[9:8] = 2'(c);
        ecc_status[17:10] = r_syndrome[c];
      end
    end
  end

  // SCRUB RESULT
  // The physical column of the corrected bit is steered from its encoded position, with two
  // comparators for each codeword in place of a shift vector over all columns. error_bit has
  // at most one bit set, so the OR of the positions is exact.
  logic [255:0] scrub_result;

  for (genvar c = 0; c < 4; c++) begin : g_scrub
    logic [6:0] error_index;
    logic [8:0] logical;
    logic       skip0;
    logic       skip1;
    logic [8:0] column;

    always_comb begin
      error_index = '0;
      for (int k = 0; k < 72; k++) begin
        error_index = error_index | ({7{error_bit[c][k]}} & 7'(k));
      end
    end

    assign logical = {error_index, 2'(c)};
    assign skip0 = r_steer[9] && (r_steer[8:0] <= logical);
    assign skip1 = r_steer[19] && (skip0 ? (r_steer[18:10] <= logical + 9'd1)
                                         : (r_steer[18:10] <= logical));
    assign column = corrected[c] ? logical + 9'(skip0) + 9'(skip1) : 9'd0;

    assign scrub_result[32 * c +: 32] = {13'd0, uncorrectable[c], corrected[c], column, r_syndrome[c]};
  end

  assign scrub_result[255:128] = '0;

  // BIST COMPARE
  logic [289:0] mismatch;
  logic [289:0] fail;
  logic         fail_clk;
  logic         r_bist_read;
  logic         r_repair;

  assign mismatch = r_data ^ {290{r_pattern}};
  assign r_bist_read = r_valid && (r_op == ocm_pkg::OP_BIST_READ);
  assign r_repair = r_valid && (r_op == ocm_pkg::OP_REPAIR);

  ocm_icg u_gate_fail (
    .clk         (clk),
    .enable      (!repair_rst_n || r_bist_read || r_repair),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!repair_rst_n || r_repair) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

  // ALLOCATOR
  logic repair_unrepairable;

  ocm_repair_alloc u_alloc (
    .clk          (clk),
    .rst_n        (repair_rst_n),
    .fail         (fail),
    .first_step   (b_repair),
    .second_step  (m_valid && (m_op == ocm_pkg::OP_REPAIR)),
    .third_step   (r_repair),
    .entry        (repair_entry),
    .unrepairable (repair_unrepairable)
  );

  assign repair_write = r_repair;
  assign repair_group = r_addr[9:8];

  // STAGE D
  logic [255:0] rsp_rdata_next;
  logic [17:0]  rsp_status_next;
  logic         d_clk;

  always_comb begin
    rsp_rdata_next = '0;
    rsp_status_next = '0;
    case (r_op)
      ocm_pkg::OP_READ: begin
        rsp_rdata_next = read_data;
        rsp_status_next = ecc_status;
      end
      ocm_pkg::OP_MERGE: begin
        rsp_status_next = ecc_status;
      end
      ocm_pkg::OP_SCRUB_READ: begin
        rsp_rdata_next = scrub_result;
        rsp_status_next = ecc_status;
      end
      ocm_pkg::OP_BIST_READ: begin
        rsp_status_next[0] = |mismatch;
      end
      ocm_pkg::OP_REPAIR: begin
        rsp_status_next[0] = repair_unrepairable;
      end
      ocm_pkg::OP_CFG_READ: begin
        rsp_rdata_next[21:0] = {r_entry_flags, r_steer};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !response_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_status <= '0;
      rsp_entry_error <= 1'b0;
    end else begin
      rsp_valid <= r_valid;
      rsp_status <= r_valid ? rsp_status_next : 18'd0;
      rsp_entry_error <= |entry_uncorrectable;
    end
  end

  ocm_icg u_gate_d (
    .clk         (clk),
    .enable      (r_valid && response_rst_n),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    rsp_rdata <= rsp_rdata_next;
  end

  // MERGE READ HOLD
  logic                        d_merge_valid;
  logic [MERGE_INDEX_BITS-1:0] d_merge_index;
  logic [9:0]                  d_merge_addr;
  logic [19:0]                 d_merge_steer;   // as read
  logic [3:0][63:0]            d_merge_data;    // corrected, or as read when uncorrectable
  logic [3:0][7:0]             d_merge_check;   // as read
  logic [3:0]                  d_merge_keep;    // uncorrectable
  logic                        r_merge;
  logic                        d_merge_clk;

  assign r_merge = r_valid && (r_op == ocm_pkg::OP_MERGE);

  always_ff @(posedge clk) begin
    if (!response_rst_n) begin
      d_merge_valid <= 1'b0;
      d_merge_index <= '0;
    end else begin
      d_merge_valid <= r_merge;
      d_merge_index <= r_merge_index;
    end
  end

  ocm_icg u_gate_d_merge (
    .clk         (clk),
    .enable      (r_merge),
    .test_enable (scan_en),
    .gated_clk   (d_merge_clk)
  );

  always_ff @(posedge d_merge_clk) begin
    d_merge_addr <= r_addr;
    d_merge_steer <= r_steer;
    d_merge_data <= read_data;
    d_merge_keep <= uncorrectable;
    for (int c = 0; c < 4; c++) begin
      d_merge_check[c] <= r_code[c][71:64];
    end
  end

  // MERGE AND ENCODE
  logic [3:0][63:0] merged;
  logic [3:0][7:0]  merged_check;
  logic [3:0][71:0] wb_code;

  assign merge_read_index = d_merge_index;

  for (genvar c = 0; c < 4; c++) begin : g_merge
    logic covered;

    for (genvar i = 0; i < 8; i++) begin : g_byte
      assign merged[c][8 * i +: 8] = merge_be[8 * c + i] ? merge_wdata[64 * c + 8 * i +: 8]
                                                         : d_merge_data[c][8 * i +: 8];
    end

    ocm_ecc_encode u_encode (
      .data  (merged[c]),
      .check (merged_check[c])
    );

    // An uncorrectable codeword that the write does not fully cover goes back as it was read.
    assign covered = &merge_be[8 * c +: 8];
    assign wb_code[c] = (d_merge_keep[c] && !covered) ? {d_merge_check[c], d_merge_data[c]}
                                                      : {merged_check[c], merged[c]};
  end

  // WRITE-BACK REGISTER
  // The row is written back through the steering it was read with, because a config write
  // or repair loaded after the merge can change the entry before this register loads.
  logic wb_clk;

  always_ff @(posedge clk) begin
    if (!response_rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= d_merge_valid;
    end
  end

  ocm_icg u_gate_wb (
    .clk         (clk),
    .enable      (d_merge_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_addr <= d_merge_addr;
    wb_steer <= d_merge_steer;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 72; k++) begin
        wb_logical[4 * k + c] <= wb_code[c][k];
      end
    end
  end

endmodule
