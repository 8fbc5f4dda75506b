# Bank partition ECO round on a routed database
source flow/fcc_bank/corners.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Extracted parasitics, then constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
source flow/fcc_bank/modes.tcl
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
tee -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup >= 0 && $hold >= 0 && [string trim $electrical] eq ""} {
  utl::info FLW 80 "no setup, hold, slew, capacitance or fanout violation, so the routed database is kept as it is"
  write_db $::env(OUTPUT)
  exit
}

# Pins of each net, to find the nets that the repair changes
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
    }]]
  }
  return $pins
}
set before [net_pins]

# Repair
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# The nets that the repair changes have no parasitics until the next round's extraction, so slew and capacitance
# are repaired to 20% inside their limits.
repair_design -slew_margin 20 -cap_margin 20

# Loads split at the macro columns
# repair_design buffers a net by an estimate of its wire that runs straight over the macros, so a net whose
# routed wire detours keeps its slew (u_byte_select/net3551, 17 loads in both channels and the gap, 401 ps at SS).
# The nets it changed have no parasitics yet, so the violators left are such nets. Each group of their loads
# beyond a macro column gets a buffer at the group's edge nearer the driver, and the groups chain outwards, so
# that no wire crosses more than one column.
proc column_zone {x thresholds} {
  set zone 0
  foreach threshold $thresholds {
    if {$x >= $threshold} {
      incr zone
    }
  }
  return $zone
}

set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set column_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edges [concat {*}[lmap x0 [lsort -integer [dict keys $column_edges]] {list $x0 [dict get $column_edges $x0]}]]
# Zones lie between the columns: the channel of columns 0 and 1, the gap, and the channel of columns 2 and 3.
set thresholds [list [expr {([lindex $edges 2] + [lindex $edges 3]) / 2}] [expr {([lindex $edges 4] + [lindex $edges 5]) / 2}]]
set zone_bounds [list [list [lindex $edges 1] [lindex $edges 2]] [list [lindex $edges 3] [lindex $edges 4]] \
  [list [lindex $edges 5] [lindex $edges 6]]]

tee -quiet -variable slews {report_check_types -max_slew -violators}
set split_nets {}
foreach line [split $slews \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set split_nets [[$iterm getNet] getName] 1
    }
  }
}
set splits 0
foreach name [dict keys $split_nets] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_zone [column_zone [lindex [[$driver getInst] getLocation] 0] $thresholds]
  set groups {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [column_zone $x $thresholds] [list [$iterm getName] $x $y]
  }
  foreach direction {1 -1} {
    set onward {}
    set zones [lsort -integer -decreasing [lmap zone [dict keys $groups] {
      expr {($zone - $driver_zone) * $direction > 0 ? abs($zone - $driver_zone) : [continue]}
    }]]
    foreach distance $zones {
      set zone [expr {$driver_zone + $direction * $distance}]
      set loads [dict get $groups $zone]
      set pins [concat [lmap load $loads {lindex $load 0}] $onward]
      set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
      set bound [lindex $zone_bounds $zone [expr {$direction > 0 ? 0 : 1}]]
      set x [expr {$bound + $direction * [ord::microns_to_dbu 3.0]}]
      set buffer eco_split_$splits
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pins] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
      # insert_buffer puts the buffer in the hierarchy of its net and numbers its name, so it is found from a load.
      set inserted [[[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]
      set onward [list [$inserted getName]/A]
      incr splits
    }
  }
}
utl::info FLW 85 "[dict size $split_nets] nets over their slew limit after repair, $splits buffers at macro columns"

repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10

# Cells that the repair left as they were are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again. The router can stop on a pin without
# an access point (DRT-1231) on a net that the round did not change, and a second route in the same session then
# starts from nothing. So such a net is listed, the round runs again from the start, and the net loses its wires
# along with the changed ones.
set access_file [file rootname $::env(OUTPUT)].access
set blocked {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set blocked [split [string trim [read $channel]] \n]
  close $channel
}
set after [net_pins]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {$name ni $blocked && [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::info FLW 81 "$changed nets to route again"
global_route -end_incremental

# Route
# Ten passes serve the few nets of a round. A marker left over shows in the sign-off routing check.
set drc_report build/fcc_bank/reports/[file rootname [file tail $::env(OUTPUT)]]_drc.rpt
if {[catch {tee -variable route_log [list detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1]}]} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    utl::error FLW 82 "detailed route of the ECO failed"
  }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin]]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    utl::error FLW 84 "no net at $pin"
  }
  set channel [open $access_file a]
  puts $channel [$net getName]
  close $channel
  utl::error FLW 83 "no access point at $pin, so [$net getName] will be routed again in the next attempt"
}

# Fill
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
