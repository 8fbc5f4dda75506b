# Second top-level ECO on the routed database, on the parasitics extracted after the first

source flow/fcc/corners.tcl
source flow/checks.tcl
source flow/fcc/util.tcl
source flow/fcc/timing.tcl
source flow/fcc/eco_clock.tcl
source flow/fcc/eco_route.tcl
source flow/fcc/eco_detail.tcl
set top $::env(FCC_DIR)
read_db $top/5_3_eco.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

foreach corner {slow fast} {
  read_spef -corner $corner $top/5_3_eco.spef
}
set cells [eco_cells]
global_route -start_incremental -allow_congestion

# Clock changes, planned in a session of their own, ahead of the constraints (flow/fcc/eco_route.tcl says why)
set clock_nets {}
set plan [open $top/5_4_eco_plan.tcl]
foreach line [split [read $plan] \n] {
  if {[regexp {^(eco_remove_pad|eco_move_inst) } $line]} {
    lappend clock_nets {*}[eval $line]
  }
}
close $plan

set ::clock_tree_built 1
read_flow_constraints
flat_port_budgets
global_connect
keep_clock_network
file mkdir $top/reports

# Repair
# Hold gets 4 ps of margin, since sign-off read -1.2 ps at FF where the first ECO left +0.2. With 12 ps, for the
# -11.0 ps that the flat timing of both levels read in shift mode, repair added 1,090 hold buffers at the lookup
# ports' first registers and detailed route stalled at 963 markers (runs/route-fcc-6.rst). The state before this
# round is the first round's closing report (5_3_eco_after.rpt).
set before [eco_violations]
utl::info FLW 440 "$before endpoints violate before the second ECO"
# Slew and capacitance keep the first round's 20% of margin.
repair_design -slew_margin 20 -cap_margin 20
repair_modes 4
eco_route_changes $cells [concat $clock_nets [eco_remove_unloaded_buffers]] $top/reports/5_4_eco
write_db $top/5_4_eco.odb

# Timing after the ECO, on parasitics extracted once the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $top/5_4_eco.spef
}
utl::info FLW 442 "[eco_violations] endpoints violate after the second ECO"
report_modes $top/reports/5_4_eco_after.rpt
