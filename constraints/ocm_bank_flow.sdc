# CLOCK
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# PORTS
# scan_en stays free here, so that placement and repair see the functional and the shift paths in one run.
source constraints/ocm_bank_ports.sdc
