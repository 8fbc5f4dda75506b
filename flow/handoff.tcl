# Hand-off constraints of one mode from a level's final database, and its netlist and abstract if asked for
source flow/$::env(LEVEL)/corners.tcl
read_db $::env(DATABASE)

# Parasitics
# Without SPEF, as on a placed database, wires are estimated and the clocks stay ideal.
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  set ::clock_tree_built 1
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Constraints
# write_sdc gives every budget and bound as a number. The top's reset bounds include the latest mean clock
# arrival over the loaded corners, which is the slow corner's, so they are written for the slow corner.
read_sdc $::env(CONSTRAINTS)
write_sdc $::env(SDC)

# Netlist and abstract
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
