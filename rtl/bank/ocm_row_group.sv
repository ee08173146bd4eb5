// Row group of three macros that share an address and an enable.
module ocm_row_group (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   row,
  input  logic [289:0] write_data,
  output logic [289:0] read_data
);

  ocm_sram_256x128 u_ram_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  ocm_sram_256x128 u_ram_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

  ocm_sram_256x34 u_ram_ecc (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data[289:256]),
    .rd_out  (read_data[289:256])
  );

endmodule
