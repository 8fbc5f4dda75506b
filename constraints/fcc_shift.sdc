# Top level, scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test clock
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Mode
# The tester holds test mode during shift, which puts the register file on clk through its clock mux.
# scan_en stays free and is timed as an input.
set_case_analysis 1 [get_ports test_mode]

# Ports and crossings
source constraints/fcc_ports.sdc
source constraints/fcc_crossings.sdc
