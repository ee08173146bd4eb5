// Repair entries of the four row groups, kept corrected by their check bits.
module ocm_entry_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             config_write,
  input  logic [1:0]       config_group,
  input  logic [20:0]      config_entry,
  input  logic             repair_write,
  input  logic [1:0]       repair_group,
  input  logic [20:0]      repair_entry,
  output logic [3:0][20:0] entry,         // corrected
  output logic [3:0]       uncorrectable
);

  // NEW ENTRIES
  logic [26:0] config_stored;
  logic [26:0] repair_stored;

  ocm_entry_encode u_config_encode (
    .entry  (config_entry),
    .stored (config_stored)
  );

  ocm_entry_encode u_repair_encode (
    .entry  (repair_entry),
    .stored (repair_stored)
  );

  // ENTRIES
  for (genvar g = 0; g < 4; g++) begin : g_entry
    logic [26:0] stored;
    logic [26:0] flip;
    logic        repair_hit;
    logic        config_hit;

    ocm_entry_check u_check (
      .stored        (stored),
      .entry         (entry[g]),
      .flip          (flip),
      .uncorrectable (uncorrectable[g])
    );

    assign repair_hit = repair_write && (repair_group == 2'(g));
    assign config_hit = config_write && (config_group == 2'(g));

    // A single error is repaired by flipping the bad bit back, which gives the same word as a
    // new encode of the corrected entry. The flip is zero for a clean word and for a double
    // error, so a double error stays in place and its flag stays up until the entry is written.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (repair_hit) begin
        stored <= repair_stored;
      end else if (config_hit) begin
        stored <= config_stored;
      end else begin
        stored <= stored ^ flip;
      end
    end
  end

endmodule
