# Top level, for its timing views
# Neither a driving cell, whose delay write_timing_model would count into every arc, nor case analysis, so the
# views keep the arcs of every mode.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
create_clock -name tck -period 40000 [get_ports tck]
