# Checks of the top-level stages

# The top has no supply pins: sign-off feeds the grid at the bumps, so only connectivity counts
proc check_top_supplies {} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          utl::warn FLW 220 "[$iterm getName] is not on a [string tolower $type] net"
        }
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 221 "$unconnected supply pins are unconnected"
  }
}

# Repair buffers off the partition row
# Repair puts a buffer on the straight line between its pins, which can fall on a partition or in a channel
# between two, further from any free row than the legaliser searches (DPL-0036, a BUFx16f in the channel at
# x = 324 um). Each such cell moves just outside the row first: to the north or south strip, whichever is
# nearer, or to the west block where that is nearer still.
proc move_off_partitions {} {
  set block [ord::get_db_block]
  set row_x0 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$row_x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_x0 row_y0 row_x1 row_y1
      }
      set row_x0 [expr {min($row_x0, [$box xMin])}]
      set row_y0 [expr {min($row_y0, [$box yMin])}]
      set row_x1 [expr {max($row_x1, [$box xMax])}]
      set row_y1 [expr {max($row_y1, [$box yMax])}]
    }
  }
  set clearance [ord::microns_to_dbu 1.0]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x + [$master getWidth] <= $row_x0 || $x >= $row_x1 || $y + [$master getHeight] <= $row_y0 || $y >= $row_y1} {
      continue
    }
    set moves [list \
      [list [expr {$row_y1 - $y}] $x [expr {$row_y1 + $clearance}]] \
      [list [expr {$y - $row_y0}] $x [expr {$row_y0 - $clearance - [$master getHeight]}]] \
      [list [expr {$x - $row_x0}] [expr {$row_x0 - $clearance - [$master getWidth]}] $y]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
  }
  utl::info FLW 224 "$moved cells moved off the partition row"
}

# Placement regions follow their cells
# A cell that repair puts inside a region joins it, and a member that a step of ours has moved out of its region
# leaves it, since the legaliser keeps a cell outside its group out of the region and puts a member back inside.
# From the middle of a wide region the first is further than it searches (DPL-0036 at global route, three
# collection buffers in a trial region for the tile controller); the second took buffers back from the south
# strip into that region, and their nets then crossed partition 2 (runs/route-fcc-7.rst).
proc join_placement_regions {} {
  set block [ord::get_db_block]
  set regions [lmap group [$block getGroups] {
    list $group [lindex [[$group getRegion] getBoundaries] 0]
  }]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set inside NULL
    foreach region $regions {
      lassign $region group box
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside $group
        break
      }
    }
    set group [$inst getGroup]
    if {$group eq $inside} continue
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    if {$inside ne "NULL"} {
      $inside addInst $inst
      incr joined
    }
  }
  return $joined
}

# Partition row: the partitions' x spans in order, the row's lower and upper edge, and the middle of the
# channel west of each partition, all in database units
proc partition_row {} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
      set row_low [$box yMin]
      set row_high [$box yMax]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set channel [expr {[lindex $spans 1 0] - [lindex $spans 0 1]}]
  set columns [lmap span $spans {expr {[lindex $span 0] - $channel / 2}}]
  return [list $spans $row_low $row_high $columns]
}

# Clock sinks below a net, through buffers and gates; clock_pins maps a register's database clock
# pin to its timer pin
proc branch_sinks {net clock_pins} {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[dict exists $clock_pins $iterm]} {
        lappend sinks [dict get $clock_pins $iterm]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Step times, for the run records
proc report_step {label} {
  global step_clock
  set now [clock milliseconds]
  if {![info exists step_clock]} {
    set step_clock $now
  }
  utl::info FLW 901 [format "step %s: %.1f min" $label [expr {($now - $step_clock) / 60000.0}]]
  set step_clock $now
}
report_step start
