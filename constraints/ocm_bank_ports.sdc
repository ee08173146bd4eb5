# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of the 5% OCV.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The top's spine takes up to 0.6 ns each way, which leaves a pin about
# 0.31 ns to its first or from its last register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set request_inputs [get_ports {req_* rst_n}]
set_input_delay {*}$outside -max 600 $request_inputs
set_input_delay {*}$outside -min 40 $request_inputs

set response_outputs [get_ports rsp_*]
set_output_delay {*}$outside -max 600 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# SCAN PORTS
# The scan ports use the same spine wires, so they keep these budgets in shift mode too.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 40 $scan_inputs

set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
