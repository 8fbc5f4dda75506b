# Bank partition placement
source flow/asap7.tcl
source flow/checks.tcl
read_db build/fcc_bank/2_3_scan.odb
set block [ord::get_db_block]

# Constraints, functional mode
read_constraints constraints/fcc_bank_func.sdc
# The flow leaves test_mode and scan_en free, so that their nets get buffer trees and the paths of both
# settings are repaired.
unset_case_analysis [get_ports {test_mode scan_en}]

# Parasitics and layers
source $platform/setRC.tcl
# The platform's clock wire resistance is that of thin layers; the tree will run on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Port buffers
# buffer_ports leaves out the inputs that case analysis holds, though they switch in other modes.
buffer_ports
foreach name {test_mode scan_en} {
  insert_buffer -net [[[$block findBTerm $name] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name input_$name -net_name ${name}_buffered
}

# Port registers
# The lookup ports' request and response registers, with the logic between them and their pins, are fenced
# within 10 um of the north edge.
set core [$block getCoreArea]
set north_edge [odb::dbRegion_create $block north_edge]
$north_edge setRegionType EXCLUSIVE
odb::dbBox_create $north_edge [$core xMin] [expr {[$core yMax] - 10 * [$block getDbUnitsPerMicron]}] \
  [$core xMax] [$core yMax]
set port_logic [odb::dbGroup_create $north_edge port_logic]
set cells [concat [get_fanout -from [get_ports req_*] -only_cells] [get_fanin -to [get_ports resp_*] -only_cells]]
# The cells join the group in name order. Sorted as handles they would follow heap addresses, which change
# from run to run, and detailed placement legalises the fence in group order.
set names {}
foreach cell $cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ni {"" NULL}} {
    lappend names [$inst getName]
  }
}
foreach name [lsort -unique $names] {
  $port_logic addInst [$block findInst $name]
}
utl::info FLW 32 "[llength [$port_logic getInsts]] cells fenced along the north edge"

# Global placement
global_placement -timing_driven -routability_driven -density 0.60

# Scan chains, stitched in placement order
if {[file exists flow/fcc_bank/stitch.tcl]} {
  source flow/fcc_bank/stitch.tcl
}

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# Detailed placement
# optimize_mirroring is left out because it breaks ties between nets of equal wire length in heap order, which
# changes between runs of this stage, so the placement would not repeat.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Checks
check_macros
check_supplies

# Reports at the slow corner, ideal clock
file mkdir build/fcc_bank/reports
report_design_area
report_worst_slack -max
report_tns
set report build/fcc_bank/reports/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match SDFH* $master]} {
    incr flops
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set summary [format "%d cells, %d flops, %.1f%% SLVT" $cells $flops [expr {100.0 * $slvt / $cells}]]
utl::info FLW 30 $summary
set channel [open $report a]
puts $channel $summary
close $channel

write_db build/fcc_bank/3_place.odb
