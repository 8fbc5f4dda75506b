# Placed bank partition with floorplan and scan faults, which its floorplan check must reject
read_db build/fcc_bank/3_place.odb
set block [ord::get_db_block]

# Column 1 mirrored, so that its pins turn away from the channel
set macro [$block findInst u_sram1/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus FIRM

# Column 3's north macro lowered onto the south row
set macro [$block findInst u_sram3/u_macro]
set below [[$block findInst u_sram7/u_macro] getBBox]
$macro setPlacementStatus PLACED
$macro setLocation [[$macro getBBox] xMin] [$below yMax]
$macro setPlacementStatus FIRM

# Column 2 moved west against column 1, measured on the south row, which the mirror above leaves alone
set gap [expr {[[[$block findInst u_sram6/u_macro] getBBox] xMin] - [[[$block findInst u_sram5/u_macro] getBBox] xMax]}]
foreach name {u_sram2/u_macro u_sram6/u_macro} {
  set macro [$block findInst $name]
  lassign [$macro getLocation] x y
  $macro setPlacementStatus PLACED
  $macro setLocation [expr {$x - $gap}] $y
  $macro setPlacementStatus FIRM
}

# Column 0 moved 3.28 um in from the core's west edge
foreach name {u_sram0/u_macro u_sram4/u_macro} {
  set macro [$block findInst $name]
  lassign [$macro getLocation] x y
  $macro setPlacementStatus PLACED
  $macro setLocation [expr {$x + [ord::microns_to_dbu 3.28]}] $y
  $macro setPlacementStatus FIRM
}

# A response pin moved to the south edge
set bpin [lindex [[$block findBTerm {resp_hit[3]}] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set x [$shape xMin]
set width [$shape getDX]
set length [$shape getDY]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $length

# Chains of uneven length, the first over 400 flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set first 450
set rest [expr {([llength $flops] - $first + $chains - 2) / ($chains - 1)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set start [expr {$chain ? $first + ($chain - 1) * $rest : 0}]
  set end [expr {$chain ? $start + $rest - 1 : $first - 1}]
  foreach flop [lrange $flops $start $end] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
}

write_db build/fcc_bank/floorplan_faults.odb
