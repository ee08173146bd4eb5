// Four-state check that every control output of the top is known after both resets.
`timescale 1ns/1ps

module ocm_xprop_tb;

  import ocm_pkg::*;

  localparam realtime HALF_PERIOD  = 0.469ns;
  localparam int      RESET_CYCLES = 16;     // clk cycles with both resets low
  localparam int      CHECK_CYCLES = 100;    // clk cycles checked after the release

  // CLOCKS
  // aclk rises with every other clk rise.
  logic clk = 1'b0;
  logic aclk = 1'b0;

  always begin
    #HALF_PERIOD clk = 1'b1;
    aclk = ~aclk;
    #HALF_PERIOD clk = 1'b0;
  end

  // DESIGN UNDER TEST
  // Every input is held at 0, the resets included until their release.
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic [NUM_CLIENTS-1:0]       req_ready;
  logic [NUM_CLIENTS-1:0]       rsp_valid;
  logic [NUM_CLIENTS-1:0][1:0]  rsp_status;
  logic [WORD_BITS-1:0]         rsp_rdata [NUM_CLIENTS];

  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic err_ce;
  logic err_ue;
  logic err_repair;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  ocm u_ocm (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .c0_req_valid   (1'b0),
    .c0_req_ready   (req_ready[0]),
    .c0_req_write   (1'b0),
    .c0_req_addr    ('0),
    .c0_req_be      ('0),
    .c0_req_wdata   ('0),
    .c0_rsp_valid   (rsp_valid[0]),
    .c0_rsp_rdata   (rsp_rdata[0]),
    .c0_rsp_status  (rsp_status[0]),
    .c1_req_valid   (1'b0),
    .c1_req_ready   (req_ready[1]),
    .c1_req_write   (1'b0),
    .c1_req_addr    ('0),
    .c1_req_be      ('0),
    .c1_req_wdata   ('0),
    .c1_rsp_valid   (rsp_valid[1]),
    .c1_rsp_rdata   (rsp_rdata[1]),
    .c1_rsp_status  (rsp_status[1]),
    .c2_req_valid   (1'b0),
    .c2_req_ready   (req_ready[2]),
    .c2_req_write   (1'b0),
    .c2_req_addr    ('0),
    .c2_req_be      ('0),
    .c2_req_wdata   ('0),
    .c2_rsp_valid   (rsp_valid[2]),
    .c2_rsp_rdata   (rsp_rdata[2]),
    .c2_rsp_status  (rsp_status[2]),
    .c3_req_valid   (1'b0),
    .c3_req_ready   (req_ready[3]),
    .c3_req_write   (1'b0),
    .c3_req_addr    ('0),
    .c3_req_be      ('0),
    .c3_req_wdata   ('0),
    .c3_rsp_valid   (rsp_valid[3]),
    .c3_rsp_rdata   (rsp_rdata[3]),
    .c3_rsp_status  (rsp_status[3]),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (awready),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (wready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (arready),
    .s_axil_araddr  ('0),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .err_ce         (err_ce),
    .err_ue         (err_ue),
    .err_repair     (err_repair),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  typedef struct {
    string name;
    logic [1:0] value;
  } output_t;

  function automatic void control_outputs(output output_t outputs [$]);
    outputs = {};
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      outputs.push_back('{$sformatf("c%0d_req_ready", client), {1'b0, req_ready[client]}});
      outputs.push_back('{$sformatf("c%0d_rsp_valid", client), {1'b0, rsp_valid[client]}});
      outputs.push_back('{$sformatf("c%0d_rsp_status", client), rsp_status[client]});
    end
    outputs.push_back('{"err_ce", {1'b0, err_ce}});
    outputs.push_back('{"err_ue", {1'b0, err_ue}});
    outputs.push_back('{"err_repair", {1'b0, err_repair}});
    outputs.push_back('{"s_axil_awready", {1'b0, awready}});
    outputs.push_back('{"s_axil_wready", {1'b0, wready}});
    outputs.push_back('{"s_axil_bvalid", {1'b0, bvalid}});
    outputs.push_back('{"s_axil_bresp", bresp});
    outputs.push_back('{"s_axil_arready", {1'b0, arready}});
    outputs.push_back('{"s_axil_rvalid", {1'b0, rvalid}});
    outputs.push_back('{"s_axil_rresp", rresp});
  endfunction

  // SEQUENCE
  int errors = 0;

  initial begin
    output_t outputs [$];

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // Outputs are read at the falling edge, half a cycle after they change.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      control_outputs(outputs);
      foreach (outputs[index])
        if ($isunknown(outputs[index].value)) begin
          errors++;
          $error("ocm_xprop_tb: %s is %b in cycle %0d after reset", outputs[index].name,
                 outputs[index].value, cycle);
        end
      for (int client = 0; client < NUM_CLIENTS; client++)
        if (req_ready[client] !== 1'b0) begin
          errors++;
          $error("ocm_xprop_tb: c%0d_req_ready is %b in cycle %0d after reset, the memory must be closed",
                 client, req_ready[client], cycle);
        end
      if (errors > 20)
        break;
    end

    if (errors == 0)
      $display("ocm_xprop_tb: PASS");
    else
      $display("ocm_xprop_tb: FAIL, %0d unknown or wrong outputs", errors);
    $finish;
  end

endmodule
