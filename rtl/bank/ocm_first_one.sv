// Index of the lowest set bit, as a balanced tree.
module ocm_first_one #(
  parameter int WIDTH = 290,
  parameter int INDEX_BITS = ocm_bank_pkg::index_bits(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [INDEX_BITS-1:0] index,
  output logic                  found
);

  localparam int LEAVES = 1 << INDEX_BITS;

  logic [LEAVES-1:0]     node_found;
  logic [INDEX_BITS-1:0] node_index [LEAVES];

  // Each level halves the nodes in place. Node i reads nodes 2i and 2i+1 of the level below,
  // which no lower node of its own level has overwritten yet.
  always_comb begin
    node_found = LEAVES'(bits);
    for (int i = 0; i < LEAVES; i++) begin
      node_index[i] = '0;
    end
    for (int l = 0; l < INDEX_BITS; l++) begin
      for (int i = 0; i < (LEAVES >> (l + 1)); i++) begin
        node_index[i] = node_found[2 * i] ? node_index[2 * i]
                                          : (node_index[2 * i + 1] | INDEX_BITS'(1 << l));
        node_found[i] = node_found[2 * i] || node_found[2 * i + 1];
      end
    end
    index = node_index[0];
    found = node_found[0];
  end

endmodule
