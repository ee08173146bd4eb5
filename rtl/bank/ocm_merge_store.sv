// Merge entries that hold the byte enables and write data of each merge write until its write-back.
module ocm_merge_store #(
  parameter int ENTRIES = ocm_pkg::MERGE_ENTRIES,
  parameter int INDEX_BITS = ocm_bank_pkg::index_bits(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load,         // merge write in stage B
  input  logic [31:0]           load_be,
  input  logic [255:0]          load_wdata,
  output logic [INDEX_BITS-1:0] load_index,   // entry that the load takes
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [31:0]           read_be,
  output logic [255:0]          read_wdata
);

  // ALLOCATION
  // Merge writes keep their order from B to the write-back, so entries are taken in turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_index <= '0;
    end else if (load) begin
      load_index <= (load_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : load_index + 1'b1;
    end
  end

  // ENTRIES
  logic [31:0]  entry_be    [ENTRIES];
  logic [255:0] entry_wdata [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [31:0]  be;
    logic [255:0] wdata;

    ocm_icg u_gate (
      .clk         (clk),
      .enable      (load && (load_index == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      be <= load_be;
      wdata <= load_wdata;
    end

    assign entry_be[i] = be;
    assign entry_wdata[i] = wdata;
  end

  assign read_be = entry_be[read_index];
  assign read_wdata = entry_wdata[read_index];

endmodule
