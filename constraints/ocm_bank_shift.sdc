# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift: every flop loads its scan input, the SRAMs are disabled and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# PORTS
source constraints/ocm_bank_ports.sdc
