# Top-level timing ECO on the routed database

source flow/fcc/corners.tcl
source flow/checks.tcl
source flow/fcc/util.tcl
source flow/fcc/timing.tcl
source flow/fcc/eco_clock.tcl
source flow/fcc/eco_route.tcl
source flow/fcc/eco_detail.tcl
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

global_connect
keep_clock_network
file mkdir $top/reports
report_modes $top/reports/5_3_eco_before.rpt

# Cells by name, as routed: cells in place stay where they are, and only the buffers and resized cells of
# the ECO move in legalisation. Nets whose pins changed lose their wires and are routed again.
set cells [eco_cells]
global_route -start_incremental -allow_congestion

# Clock branches
# Pads are only added, up to the latest branch, as at global route (flow/fcc/eco_clock.tcl says why).
set clock [eco_balance_clock_branches $top/reports/5_3_eco_clock.rpt eco_clock_pad_ latest]

# Repair
flat_port_budgets
set before [eco_violations]
utl::info FLW 440 "$before endpoints violate on the routed database"
if {$before || [dict get $clock changes]} {

  # Slew and capacitance, then setup and hold with test_mode at each value, as at global route: with
  # test_mode at 1 the register ports take their test budgets, which sign-off's capture mode judges.
  # Slew and capacitance keep 20% of margin, because the wires of repaired nets come out longer once
  # routed: with none, sign-off found 65 pins over the slew limit after the second round
  # (runs/route-fcc-6.rst).
  repair_design -slew_margin 20 -cap_margin 20
  repair_modes 0

  set extra_nets [concat [dict get $clock nets] [eco_remove_unloaded_buffers]]
  eco_route_changes $cells $extra_nets $top/reports/5_3_eco
}
write_db $top/5_3_eco.odb

# Timing after the ECO, on parasitics extracted once the database is written
if {$before || [dict get $clock changes]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $top/5_3_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $top/5_3_eco.spef
  }
  utl::info FLW 442 "[eco_violations] endpoints violate after the ECO"
}
report_modes $top/reports/5_3_eco_after.rpt
