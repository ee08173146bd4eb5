# CLOCKS
# Both clock ports shift at 100 MHz from the tester.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 28 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk aclk}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# scan_en is held high, so only the chains from scan_in to scan_out are timed through the flops.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]
set tester_delay 2500

# SCAN PORTS
# Chain 7 is the top's aclk chain, the others run on clk.
set scan_clk_inputs {}
set scan_clk_outputs {}
foreach chain {0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23} {
  lappend scan_clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max $tester_delay $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max $tester_delay $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$aclk_outside -max $tester_delay [get_ports {scan_in[7]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$aclk_outside -max $tester_delay [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[7]}]

# CLIENT PORTS
set client_inputs [get_ports {c*_req_valid c*_req_write c*_req_addr[*] c*_req_be[*] c*_req_wdata[*]}]
set client_outputs [get_ports {c*_req_ready c*_rsp_valid c*_rsp_rdata[*] c*_rsp_status[*] err_*}]
set_input_delay {*}$clk_outside -max $tester_delay $client_inputs
set_input_delay {*}$clk_outside -min 0 $client_inputs
set_output_delay {*}$clk_outside -max $tester_delay $client_outputs
set_output_delay {*}$clk_outside -min 0 $client_outputs

# CONTROL PORT
set control_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$aclk_outside -max $tester_delay $control_inputs
set_input_delay {*}$aclk_outside -min 0 $control_inputs
set_output_delay {*}$aclk_outside -max $tester_delay $control_outputs
set_output_delay {*}$aclk_outside -min 0 $control_outputs

# RESETS
# rst_n and aresetn are asynchronous and each enters a two-flop synchronizer, so only the wire to the first stage
# is bounded, to the shift period, and no hold check applies.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n aresetn}]
# Same reason: the synchronizer resolves any arrival, so no hold check on the asynchronous resets.
set_false_path -hold -from [get_ports {rst_n aresetn}]
