# CLOCKS
# aclk comes from the same source as clk and rises with every other clk rise, so paths between them are timed.
create_clock -name clk -period 938 [get_ports clk]
create_clock -name aclk -period 1876 [get_ports aclk]
set_clock_uncertainty -setup 28 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk aclk}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# CLIENT REQUEST PORTS
set request_inputs [get_ports {c*_req_valid c*_req_write c*_req_addr[*] c*_req_be[*] c*_req_wdata[*]}]
set_input_delay {*}$clk_outside -max 375 $request_inputs
set_input_delay {*}$clk_outside -min 0 $request_inputs
set_output_delay {*}$clk_outside -max 375 [get_ports c*_req_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports c*_req_ready]

# CLIENT RESPONSE PORTS
set response_outputs [get_ports {c*_rsp_valid c*_rsp_rdata[*] c*_rsp_status[*]}]
set_output_delay {*}$clk_outside -max 375 $response_outputs
set_output_delay {*}$clk_outside -min 0 $response_outputs

# ERROR OUTPUTS
set_output_delay {*}$clk_outside -max 470 [get_ports err_*]
set_output_delay {*}$clk_outside -min 0 [get_ports err_*]

# CONTROL PORT
set control_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$aclk_outside -max 938 $control_inputs
set_input_delay {*}$aclk_outside -min 0 $control_inputs
set_output_delay {*}$aclk_outside -max 938 $control_outputs
set_output_delay {*}$aclk_outside -min 0 $control_outputs

# SCAN PORTS
# Nothing samples the chains in this mode. The ports keep a small delay, so that every end is constrained and the
# wires from the far banks still get most of the period.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max 100 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 100 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# RESETS
# rst_n and aresetn are asynchronous and each enters a two-flop synchronizer, so only the wire to the first stage
# is bounded, to one period of its clock, and no hold check applies.
set_max_delay -ignore_clock_latency 938 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1876 -from [get_ports aresetn]
# Same reason: the synchronizer resolves any arrival, so no hold check on the asynchronous resets.
set_false_path -hold -from [get_ports {rst_n aresetn}]
