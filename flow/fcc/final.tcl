# Top-level fill, final database, netlist, parasitics and reports

source flow/fcc/corners.tcl
source flow/checks.tcl
source flow/fcc/util.tcl
source flow/fcc/timing.tcl
set top $::env(FCC_DIR)
# The database of the last ECO round, or the routed one, as the makefile names it (FCC_ECO_ROUNDS)
read_db $::env(FCC_ECO_DATABASE)
set block [ord::get_db_block]

# Fill
# Fillers and decaps of each threshold flavour, as the platform's list for the partition: the placer fills a gap
# only with cells of its neighbours' implant (DPL-0050 with the LVT fillers alone).
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_top_supplies

# Database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches.
write_db $top/6_final.odb
write_def $top/6_final.def
write_verilog $top/6_final.v

# Parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $top/6_final.spef
}

# Reports
set ::clock_tree_built 1
read_flow_constraints
report_design_area
report_modes $top/reports/6_final_timing.rpt

# Cell counts
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set summary [format "%d cells, %.1f um2, %.1f%% SLVT, hold buffers %.1f%% of cell area" $cells $area \
  [expr {100.0 * $slvt / $cells}] [expr {100.0 * $hold_area / $area}]]
utl::info FLW 450 $summary
set channel [open $top/reports/6_final_timing.rpt a]
puts $channel $summary
close $channel
