# Bank partition clock tree and timing repair at the slow and fast corners
source flow/fcc_bank/corners.tcl
read_db build/fcc_bank/3_place.odb
set block [ord::get_db_block]

# Constraints
source flow/fcc_bank/modes.tcl

# Parasitics and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops. Their clock pins
# leave the net for the build, and each then gets a leaf buffer of its own beside its pin, driven by the net that
# drives the nearest register leaf. At placement that clocks them 10 to 40 ps after the median flop, where a place
# on a register leaf itself gave 15 to 55, but the buffers' input wires took up to 140 ps more after global route.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend macro_clocks $pin
  }
}

# Tree
# Branch points of the H-tree fall on macros. Legalised around them, the whole western branch once went to the
# eastern channel, and the fill registers at the south end of the western channel were clocked over 85 um of
# wire across the macros, 90 ps after the mean of the port registers. Without obstruction awareness the branch
# points stay beside their sinks, and the clock wires cross the macros on M5 and M6.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets -no_obstruction_aware

# Leaves
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [[$iterm getInst] getName] [[[$iterm getInst] findITerm A] getNet]
    }
  }
}
set leaf_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pin $macro_clocks {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set distance 1e12
  dict for {name net} $leaves {
    lassign [[$block findInst $name] getLocation] leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set nearest $net
      set distance $length
    }
  }
  set macro [[$pin getInst] getName]
  regsub -all {\W+} $macro _ label
  set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_sram_$label]
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Beside the pin, on the channel side of the macro
  set macro_box [[$pin getInst] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set buffer_x [expr {$side < 0 ? [$macro_box xMin] - 3000 - [$leaf_buffer getWidth] : [$macro_box xMax] + 3000}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 60 "$macro clock from [$nearest getName] through [$buffer getName]"
}
global_connect
detailed_placement

# Constraints again, with port budgets counted from the built tree
# The SDC picks its reference register by the clock arrivals at the time it is read, so the parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/fcc_bank/modes.tcl

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Repair
# A hold margin of 10 ps covers the fast corner's extracted wires and the flat timing of the top.
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports at both corners
file mkdir build/fcc_bank/reports
set report build/fcc_bank/reports/4_cts_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
}
report_design_area >> $report

write_db build/fcc_bank/4_cts.odb
