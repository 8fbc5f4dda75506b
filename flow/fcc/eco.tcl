# Top-level timing ECO on the routed database

source flow/fcc/corners.tcl
source flow/checks.tcl
source flow/fcc/util.tcl
source flow/fcc/timing.tcl
source flow/fcc/eco_clock.tcl
set top $::env(FCC_DIR)
read_db $top/5_2_route.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Extracted parasitics
# The kit has one set of extraction rules, so both corners take the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $top/5_2_route.spef
}

set ::clock_tree_built 1
read_flow_constraints

# With test_mode at 0 the register file is on axi_clk, and the register ports' test budgets, which
# read_flow_constraints adds against clk for good, make paths from clk to axi_clk through those ports that no
# mode of sign-off has (func judges them against axi_clk alone, the test modes against clk alone). They matched
# the functional paths while both clocks reached the register file's tap together; with the tree's branches
# balanced on global-route parasitics the core clock comes about 200 ps after axi_clk there, and they read
# -217.5 ps at u_regs/fill_enable, against -24.0 ps with test_mode at 1 (runs/route-fcc-5.rst). Here they
# are set aside whenever test_mode is held at 0; the functional budgets against axi_clk stay.
rename hold_test_mode hold_test_mode_flow
proc hold_test_mode {value} {
  hold_test_mode_flow $value
  if {!$value} {
    set inputs [concat $::axi_inputs [get_ports axi_rst_n]]
    set_false_path -from [get_clocks clk] -through $inputs -to [get_clocks axi_clk]
    set_false_path -from [get_clocks axi_clk] -through $::axi_outputs -to [get_clocks clk]
  }
}
global_connect
keep_clock_network
file mkdir $top/reports
report_modes $top/reports/5_3_eco_before.rpt

proc violations {} {
  set count 0
  foreach value {0 1} {
    hold_test_mode $value
    incr count [sta::endpoint_violation_count max]
    incr count [sta::endpoint_violation_count min]
  }
  release_test_mode
  return $count
}

# Cells by name, as routed: cells in place stay where they are, and only the buffers and resized cells of
# the ECO move in legalisation. Nets whose pins changed lose their wires and are routed again.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental -allow_congestion

# Clock branches
# Pads are only added, up to the latest branch, as at global route (flow/fcc/eco_clock.tcl says why).
set clock [eco_balance_clock_branches $top/reports/5_3_eco_clock.rpt eco_clock_pad_ latest]

# Repair
set before [violations]
utl::info FLW 440 "$before endpoints violate on the routed database"
if {$before || [dict get $clock changes]} {

  # Slew and capacitance, then setup and hold with test_mode at each value, as at global route: with
  # test_mode at 1 the register ports take their test budgets, which sign-off's capture mode judges.
  # Slew and capacitance keep 20% of margin, because the wires of repaired nets come out longer once
  # routed: with none, sign-off found 65 pins over the slew limit after the second round
  # (runs/route-fcc-6.rst).
  repair_design -slew_margin 20 -cap_margin 20
  repair_modes 0

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [[$inst getMaster] getName] eq [lindex [dict get $cells $name] 0]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  move_off_partitions
  join_placement_regions
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  set nets [dict create]
  foreach net [dict get $clock nets] {
    dict set nets $net 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 441 "[dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $top/reports/5_3_congestion.rpt
  detailed_route -droute_end_iter 10 -output_drc $top/reports/5_3_eco_drc.rpt -verbose 1
  global_connect
  check_placement -verbose
  check_top_supplies
}
write_db $top/5_3_eco.odb

# Timing after the ECO, on parasitics extracted once the database is written
if {$before || [dict get $clock changes]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $top/5_3_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $top/5_3_eco.spef
  }
  utl::info FLW 442 "[violations] endpoints violate after the ECO"
}
report_modes $top/reports/5_3_eco_after.rpt
