# Top level, at-speed capture

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test clock
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Mode
# The tester holds test mode during capture, which puts the register file on clk through its clock mux.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is low for the capture pulses.
set_case_analysis 0 [get_ports scan_en]
# The tester holds rst_n high through the capture pulses. In test mode it bypasses its synchroniser and reaches
# reset registers along the whole row, which no 1 ns cycle can carry, so a test-mode reset runs at the shift rate
# and is timed in shift (doc/interface.rst, Test mode).
set_case_analysis 1 [get_ports rst_n]

# Ports and crossings
source constraints/fcc_ports.sdc
source constraints/fcc_crossings.sdc
