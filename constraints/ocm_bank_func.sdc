# CLOCK
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode: scan shift is off, so the SRAM enables and clock gates follow the logic.
set_case_analysis 0 [get_ports scan_en]

# PORTS
source constraints/ocm_bank_ports.sdc
