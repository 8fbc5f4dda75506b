# Top-level clock tree: trunk, balanced tree to the partitions, and register trees

source flow/fcc/corners.tcl
source flow/checks.tcl
source flow/fcc/util.tcl
source flow/fcc/timing.tcl
set top $::env(FCC_DIR)
read_db $top/3_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]

read_flow_constraints

# Parasitics and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Geometry of the partition row
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set bank_count [llength $banks]
foreach entry $banks {
  lassign $entry index inst
  set box [[$inst findITerm clk] getBBox]
  set clock_x($index) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set bank_y [ord::dbu_to_microns [[[lindex $banks 0 1] getBBox] yMin]]
set segment [expr {$clock_x(1) - $clock_x(0)}]
set middle [expr {($clock_x(0) + $clock_x([expr {$bank_count - 1}])) / 2}]

# Buffer rows in the upper third of the south strip, below the partitions' clk pins
set leaf_y [expr {$bank_y - 1.08}]
set tree_y [expr {$bank_y - 3.24}]
set trunk_y [expr {$bank_y - 5.4}]
set replica_y [expr {$bank_y - 7.56}]

set tree_master [$db findMaster BUFx12f_ASAP7_75t_L]
set structure {}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::structure $inst
  return $net
}

proc pin_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
}

# Sinks of the core clock before the tree
set core_net [[$block findBTerm clk] getNet]
set sinks [$core_net getITerms]
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_sinks [$axi_net getITerms]

# Trunk
# The core clock runs unloaded from its pin to the middle of the row, with a repeater every
# partition pitch, at the same points as the tree below.
lassign [pin_location clk] pin_x pin_y
set net [clock_buffer clock_root $tree_master [expr {$pin_x + 1.0}] $pin_y $core_net]
set steps [expr {int(($middle - $pin_x - 10.0) / $segment)}]
for {set step $steps} {$step > 0} {incr step -1} {
  set net [clock_buffer clock_trunk_$step $tree_master [expr {$middle - $step * $segment}] $trunk_y $net]
}

# Tree
# From the middle, each node feeds two branches of equal length and equal repeaters, down to a leaf
# at each partition's clk pin: one, two, four and then eight.
proc repeaters {x distance} {
  global segment
  set steps [expr {max(1, round(abs($distance) / $segment))}]
  set points {}
  for {set step 1} {$step < $steps} {incr step} {
    lappend points [expr {$x + $step * $distance / $steps}]
  }
  return $points
}

proc branch {net x first last} {
  global tree_master tree_y segment leaf_net
  set node [clock_buffer clock_node_${first}_$last $tree_master $x $tree_y $net]
  set half [expr {($last - $first + 1) / 2}]
  foreach side {-1 1} child_first [list $first [expr {$first + $half}]] {
    set child_last [expr {$child_first + $half - 1}]
    set distance [expr {$side * $half * $segment / 2.0}]
    set wire $node
    set step 0
    foreach point [repeaters $x $distance] {
      set wire [clock_buffer clock_wire_${child_first}_${child_last}_[incr step] $tree_master $point $tree_y $wire]
    }
    if {$half == 1} {
      set leaf_net($child_first) $wire
    } else {
      branch $wire [expr {$x + $distance}] $child_first $child_last
    }
  }
}
branch $net $middle 0 [expr {$bank_count - 1}]

# Leaves
# Each leaf drives its partition's clk pin through one buffer. At the same depth it drives the top's
# own registers of its column, in one tree for the north strip and one for the south strip, and its
# clock gates. Leaf 0 also drives the west block's registers and the register file's clock mux.
proc column {x} {
  global clock_x bank_count
  set best 0
  for {set index 1} {$index < $bank_count} {incr index} {
    if {abs($x - $clock_x($index)) < abs($x - $clock_x($best))} {
      set best $index
    }
  }
  return $best
}

proc tap {name index offset} {
  global tap_net clock_x leaf_y leaf_net tree_master
  if {![info exists tap_net($name)]} {
    set tap_net($name) [clock_buffer clock_tap_$name $tree_master [expr {$clock_x($index) + $offset}] $leaf_y \
      $leaf_net($index)]
  }
  return $tap_net($name)
}

# A north tap stands in the channel west of its partition, so that its net runs up the channel. From
# under the partition it crossed the partition's obstruction, which no layer can take, and global
# routing spent its iterations on the overflow.
proc north_tap {index} {
  global banks channel clock_x
  set west [ord::dbu_to_microns [[[lindex $banks $index 1] getBBox] xMin]]
  return [tap north_$index $index [expr {$west - $channel / 2 - $clock_x($index)}]]
}

foreach entry $banks {
  lassign $entry index inst
  set bank_net [clock_buffer clock_bank_$index $tree_master $clock_x($index) $leaf_y $leaf_net($index)]
  set pin [$inst findITerm clk]
  $pin disconnect
  $pin connect $bank_net
}
set bank_x [ord::dbu_to_microns [[[lindex $banks 0 1] getBBox] xMin]]
set channel [expr {[ord::dbu_to_microns [[[lindex $banks 1 1] getBBox] xMin]] - \
  [ord::dbu_to_microns [[[lindex $banks 0 1] getBBox] xMax]]}]
set bank_middle [expr {$bank_y + [ord::dbu_to_microns [[[lindex $banks 0 1] getBBox] getDY]] / 2}]

set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set index [column $x]
  $iterm disconnect
  if {[string match u_regs_clock_mux/* [$inst getName]]} {
    set regs_index $index
    set target [tap regs $index -2.0]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set target [tap gate_$index $index 4.0]
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  } elseif {$x < $bank_x} {
    set target [tap west 0 -6.0]
  } elseif {$y > $bank_middle} {
    set target [north_tap $index]
  } else {
    set target [tap south_$index $index 6.0]
  }
  $iterm connect $target
}
if {![info exists regs_index] || $regs_index != 0} {
  utl::error FLW 410 "the register file's clock mux is not in the west column"
}

# Register clock
# axi_clk follows the core clock's path to the west leaf on a replica of its trunk and branches,
# with the same repeaters at the same points, so that the two stay balanced at every corner.
lassign [pin_location axi_clk] pin_x pin_y
set net [clock_buffer axi_root $tree_master [expr {$pin_x + 1.0}] $pin_y $axi_net]
for {set step $steps} {$step > 0} {incr step -1} {
  set net [clock_buffer axi_trunk_$step $tree_master [expr {$middle - $step * $segment}] $replica_y $net]
}
set x $middle
set last [expr {$bank_count - 1}]
while {$last > 0} {
  set net [clock_buffer axi_node_0_$last $tree_master $x $replica_y $net]
  set half [expr {($last + 1) / 2}]
  set distance [expr {-$half * $segment / 2.0}]
  set step 0
  foreach point [repeaters $x $distance] {
    set net [clock_buffer axi_wire_0_[expr {$half - 1}]_[incr step] $tree_master $point $replica_y $net]
  }
  set x [expr {$x + $distance}]
  set last [expr {$half - 1}]
}
set net [clock_buffer clock_axi $tree_master [expr {$clock_x(0) - 4.0}] $leaf_y $net]
foreach iterm $axi_sinks {
  $iterm disconnect
  $iterm connect $net
}
set regs_net [[[$block findInst u_regs_clock_mux/_4_] findITerm Y] getNet]

# Clock gates
# A gate whose registers lie in two groups more than 50 um apart is cloned, so that each group gets
# a compact tree behind its own copy. The placer had put the fill beat gate's control registers
# 200 um west of its data registers, which then came 80 ps late behind the shared gate. Each gate
# then moves to the centre of its registers.
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return [lsort -integer -index 1 $sinks]
}

foreach net $gated_nets {
  set sinks [sinks_of $net]
  set gap 0
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set step [expr {[lindex $sinks $index 1] - [lindex $sinks $index-1 1]}]
    if {$step > $gap} {
      set gap $step
      set split $index
    }
  }
  if {[ord::dbu_to_microns $gap] <= 50.0} continue
  set gate [[$net getFirstOutput] getInst]
  set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_west]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $block [$net getName]_west]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  foreach sink [lrange $sinks 0 $split-1] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  lassign [$gate getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend gated_nets $clone_net
  utl::info FLW 412 "[$gate getName] cloned for [expr {$split}] registers [format %.0f [ord::dbu_to_microns $gap]] um west of the rest"
}
foreach net $gated_nets {
  set sinks [sinks_of $net]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  [[$net getFirstOutput] getInst] setLocation $x $y
}

# Trunk and tree wires
# Routed, the top's own tree nets west of the middle of the row took 20 to 50% more capacitance than their eastern
# twins of the same length and layer (clock_wire_0_3_1 38.4 fF against clock_wire_4_7_1 21.5 fF, both 140 um on
# M6), from their neighbours in the western south strip, and the western taps came 112 to 136 ps later than the
# global route's estimate (runs/route-fcc-10.rst). The trunk's long wires also slow the edges at each repeater's
# input, where a slow edge makes a BUFx12f pass a fall later than a rise. The trunk, the tree and the register
# clock's replica, which tracks them, get wires at double spacing. They had double width as well, but sign-off's drc
# on the routed top failed on it: the kit's rules forbid a width of an even multiple of the minimum (M4.W.3 to
# M7.W.3) and bends (M4.AUX.3 to M6.AUX.3), with all 187 markers along the trunk in the south strip, and the
# detailed route left 408 Rect Only markers on the trunk's nets (runs/route-fcc-14.rst, runs/route-fcc-15.rst).
create_ndr -name clock_trunk -spacing *2
set ndr_nets 0
foreach inst $structure {
  if {![regexp {^(clock|axi)_(root|trunk|node|wire)} [$inst getName]]} continue
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  incr ndr_nets
}
utl::info FLW 418 "$ndr_nets trunk and tree nets on double spacing"

# The structure keeps its places from here on
detailed_placement
foreach inst $structure {
  $inst setPlacementStatus FIRM
}
utl::info FLW 411 "[llength $structure] buffers in the trunks, tree and leaves, [llength $gated_nets] clock gates"

# Register trees
# Below each leaf the tool builds the trees to the registers, and one behind every clock gate and
# the clock mux. The TAP's clock gets a tree of its own.
set clock_nets {}
foreach name [lsort [array names tap_net]] {
  if {$name ne "regs" && ![string match gate_* $name]} {
    lappend clock_nets $tap_net($name)
  }
}
lappend clock_nets {*}$gated_nets $regs_net [[$block findBTerm tck] getNet]
clock_tree_synthesis -clk_nets [join [lmap net $clock_nets {$net getName}]] \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 50

# A buffer whose registers lie mostly in one placement region joins that region, at their centre. Left
# outside, the leaf buffer of north tap 3 stood on the western relay region's edge with its 16 registers
# inside, and legalisation kept it there when the second ECO moved it; its net crossed the region's edge
# where global route had overflowed, with 137.6 ps of clock slew (runs/route-fcc-6.rst).
set joined 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  set counts [dict create]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set sink [$iterm getInst]
    dict incr counts [$sink getGroup]
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set group NULL
  set most 0
  dict for {candidate count} $counts {
    if {$count > $most} {
      set group $candidate
      set most $count
    }
  }
  if {$group eq "NULL" || 2 * $most <= [llength $xs]} continue
  $group addInst $inst
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr joined
}
utl::info FLW 417 "$joined clock buffers joined their registers' placement regions"
global_connect
join_placement_regions
detailed_placement
check_placement -verbose
write_db $top/4_1_tree.odb

