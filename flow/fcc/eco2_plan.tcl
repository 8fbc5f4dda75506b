# Clock changes of the second top-level ECO, planned under the clocks alone

source flow/fcc/corners.tcl
source flow/checks.tcl
source flow/fcc/util.tcl
source flow/fcc/timing.tcl
source flow/fcc/eco_clock.tcl
source flow/fcc/eco_route.tcl
set top $::env(FCC_DIR)
read_db $top/5_3_eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $top/5_3_eco.spef
}
eco_clock_constraints
file mkdir $top/reports

# The scan exit latches' branch came 65 to 72 ps after the mean of the port registers, where sign-off allows
# 50, and three leaves broke the 60 ps clock slew limit at TT (runs/route-fcc-5.rst).
set plan [open $top/5_4_eco_plan.tcl w]
puts $plan "# Clock changes of the second ECO, written by flow/fcc/eco2_plan.tcl"
foreach pad [eco_plan_port_branches $top/reports/5_4_eco_ports.rpt] {
  puts $plan "eco_remove_pad $pad"
}
foreach move [eco_plan_leaf_moves 60.0 $top/reports/5_4_eco_leaves.rpt] {
  puts $plan "eco_move_inst $move"
}
close $plan
