// Spare column allocator, one search per pipeline stage.
module ocm_repair_alloc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [289:0] fail,
  input  logic         first_step,     // repair in stage B
  input  logic         second_step,    // repair in stage M
  input  logic         third_step,     // repair in stage R, which clears the fail vector
  output logic [20:0]  entry,          // for the repair in stage R
  output logic         unrepairable
);

  // FIRST FAILED COLUMN
  logic [8:0] first_index;
  logic       first_found;
  logic       first_kept;
  logic [8:0] fail0_m;
  logic       fail0_valid_m;

  ocm_first_one #(.WIDTH(290)) u_first (
    .bits  (fail),
    .index (first_index),
    .found (first_found)
  );

  // A repair still in M or R clears the vector before this one reaches R, so this one must
  // allocate from an empty vector. The found flags are masked rather than the 290 inputs.
  assign first_kept = first_found && !second_step && !third_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail0_m <= '0;
      fail0_valid_m <= 1'b0;
    end else if (first_step) begin
      fail0_m <= first_kept ? first_index : 9'd0;
      fail0_valid_m <= first_kept;
    end
  end

  // SECOND FAILED COLUMN
  logic [289:0] above_fail0;
  logic [8:0]   second_index;
  logic         second_found;
  logic         second_kept;
  logic [8:0]   fail0_r;
  logic         fail0_valid_r;
  logic [8:0]   fail1_r;
  logic         fail1_valid_r;

  assign above_fail0[0] = 1'b0;

  for (genvar p = 1; p < 290; p++) begin : g_above_fail0
    assign above_fail0[p] = fail[p] && (9'(p) > fail0_m);
  end

  ocm_first_one #(.WIDTH(290)) u_second (
    .bits  (above_fail0),
    .index (second_index),
    .found (second_found)
  );

  // repair ahead in R
  assign second_kept = second_found && !third_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail0_r <= '0;
      fail0_valid_r <= 1'b0;
      fail1_r <= '0;
      fail1_valid_r <= 1'b0;
    end else if (second_step) begin
      fail0_r <= fail0_m;
      fail0_valid_r <= fail0_valid_m;
      fail1_r <= second_kept ? second_index : 9'd0;
      fail1_valid_r <= second_kept;
    end
  end

  // THIRD FAILED COLUMN
  logic [289:0] above_fail1;

  assign above_fail1[0] = 1'b0;

  for (genvar p = 1; p < 290; p++) begin : g_above_fail1
    assign above_fail1[p] = fail[p] && (9'(p) > fail1_r);
  end

  assign unrepairable = fail1_valid_r && (|above_fail1);
  assign entry = {unrepairable, fail1_valid_r, fail1_r, fail0_valid_r, fail0_r};

endmodule
