# Top level with floorplan, routing and scan faults, which its floorplan check must reject
source flow/fcc/views.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc move {name dx dy} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
  $inst setPlacementStatus FIRM
}

# Partition 2 flipped north to south. The flip turns about the origin, so the partition goes back to its place.
set partition [$block findInst u_bank2]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setOrient MX
$partition setLocation $x $y
$partition setPlacementStatus FIRM

# Partition 5 moved 3 um east, which widens its channel to partition 4 to 12.94 um
move u_bank5 3.0 0.0

# Partition 6 raised one placement step out of the row
move u_bank6 0.0 2.16

# A response pin of port 5 moved to the south edge
set bpin [lindex [[$block findBTerm {lk_resp_data[40]}] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set x [$shape xMin]
set width [$shape getDX]
set length [$shape getDY]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $length

# The request valid pin of port 5 moved one port slice east, among the pins of port 6
set bpin [lindex [[$block findBTerm {lk_req_valid[5]}] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set slice [expr {[[[$block findInst u_bank1] getBBox] getDX] / 4}]
set box [list [expr {[$shape xMin] + $slice}] [$shape yMin] [expr {[$shape xMax] + $slice}] [$shape yMax]]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer {*}$box

# A repair buffer moved into the channel between partitions 0 and 1
set buffer ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set buffer $inst
    break
  }
}
$buffer setLocation [expr {[[[$block findInst u_bank0] getBBox] xMax] + [ord::microns_to_dbu 1.0]}] \
  [expr {[[[$block findInst u_bank0] getBBox] yMin] + [ord::microns_to_dbu 10.8]}]

# The TAP's data output moved down the west edge beside the south strip
set bpin [lindex [[$block findBTerm tdo] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set box [list [$shape xMin] [ord::microns_to_dbu 10.0] [$shape xMax] [expr {[ord::microns_to_dbu 10.0] + [$shape getDY]}]]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer {*}$box

# The fill valid pin moved 100 um west of the fill port
set bpin [lindex [[$block findBTerm fill_valid] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set offset [ord::microns_to_dbu 100.0]
set box [list [expr {[$shape xMin] - $offset}] [$shape yMin] [expr {[$shape xMax] - $offset}] [$shape yMax]]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer {*}$box

# Signals allowed up to M8 in the database's own setting
$block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]

# A request net given a wire on M8, which carries only power
set net [[$block findBTerm {lk_req_valid[0]}] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [ord::microns_to_dbu 50.0] [ord::microns_to_dbu 190.0]
$encoder addPoint [ord::microns_to_dbu 52.0] [ord::microns_to_dbu 190.0]
$encoder end

# Top chains stitched again in instance order, chain 0 with 450 flops and the rest evenly. Each chain's last
# flop takes over the input of its scan_out path where that path leaves the buffers and latches in front of the
# port, so that an exit latch stays in it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set scan_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set partition_chains 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} {
        incr partition_chains
      }
    }
  }
}
set chains [expr {$scan_ports - $partition_chains}]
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

  set input [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  while {1} {
    set pin [$input findITerm [expr {[string match DLL* [[$input getMaster] getName]] ? "D" : "A"}]]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|DLL)} [[[$driver getInst] getMaster] getName]]} break
    set input [$driver getInst]
  }
  $pin disconnect
  $pin connect $net
}

write_db $::env(FAULTS)
