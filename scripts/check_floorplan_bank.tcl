# Bank partition floorplan and scan targets, held against the floorplan and placed databases
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc microns {value} {
  return [expr {double($value) / 1000}]
}

proc box {shape} {
  return [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {microns $value}]
}

# Starting utilisation
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN)
set block [[$floorplan getChip] getBlock]
if {[$block getDbUnitsPerMicron] != 1000} {
  fail "the database unit is not 1 nm"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign [box [$block getCoreArea]] x0 y0 x1 y1
set floorplan_core [list $x0 $y0 $x1 $y1]
set floorplan_die [box [$block getDieArea]]
set utilisation [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
puts [format "starting utilisation %.2f%%" $utilisation]
if {abs($utilisation - 53.0) > 0.5} {
  fail [format "starting utilisation is %.2f%%, not 53%%" $utilisation]
}

read_db $::env(PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Outline
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
if {[box [$block getCoreArea]] ne $floorplan_core || [box [$block getDieArea]] ne $floorplan_die} {
  fail "the placed outline differs from the floorplan"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "placed utilisation %.2f%%" [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# Macros
# Column s holds sub-bank s, ping macro m = s in the north row and pong macro m = 4 + s in the south row, flush
# with the south edge. Columns 0 and 2 are mirrored so that the pins of each pair face a shared channel. The rows
# stand apart by one to eight cell rows, which keeps the north row's lowest pins clear of the south row and leaves
# no row between them.
set row_gap {0.27 2.16}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not 8"
}
set column_box {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(\d+)\D*u_macro$} $name -> m]} {
    fail "$name: no macro index"
    continue
  }
  set column [expr {$m % 4}]
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set expected [expr {$column % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], not $expected"
  }
  if {$m >= 4 && abs($y0 - $core_y0) > 0.001} {
    fail "$name is not in the south macro row"
  }
  if {$m < 4} {
    set gap [expr {$y0 - $core_y0 - ($y1 - $y0)}]
    if {$gap < [lindex $row_gap 0] - 0.001 || $gap > [lindex $row_gap 1] + 0.001} {
      fail [format "%s stands %.3f um above the south macro row, not %.2f to %.2f um" $name $gap {*}$row_gap]
    }
  }
  set pin_x [lindex [box [[$inst findITerm clk] getBBox]] 0]
  set facing [expr {$pin_x > ($x0 + $x1) / 2 ? "east" : "west"}]
  if {$facing ne [expr {$column % 2 ? "west" : "east"}]} {
    fail "the pins of $name face $facing, away from its channel"
  }
  dict lappend column_box $column $x0 $x1
}
set edges [lmap column {0 1 2 3} {lsort -unique -real [dict get $column_box $column]}]
foreach column {0 1 2 3} {
  if {[llength [lindex $edges $column]] != 2} {
    fail "the macros of column $column are not stacked"
  }
}
foreach {left right} {0 1 2 3} {
  set channel [expr {[lindex $edges $right 0] - [lindex $edges $left 1]}]
  puts [format "channel between columns %d and %d: %.2f um" $left $right $channel]
  if {$channel < 14.0 || $channel > 26.0} {
    fail [format "the channel between columns %d and %d is %.2f um, not about 20" $left $right $channel]
  }
}

# The outer columns stand flush with the core's edges, and the pairs apart by a gap that gets rows and taps,
# so the byte select can buffer across it.
foreach column {0 3} edge [list $core_x0 $core_x1] side {west east} {
  set x [lindex $edges $column [expr {$column ? 1 : 0}]]
  if {abs($x - $edge) > 0.001} {
    fail [format "column %d stands %.3f um from the core's %s edge, not flush with it" $column [expr {abs($x - $edge)}] $side]
  }
}
set gap [expr {[lindex $edges 2 0] - [lindex $edges 1 end]}]
puts [format "gap between columns 1 and 2: %.2f um" $gap]
if {$gap < 14.0} {
  fail [format "columns 1 and 2 stand %.2f um apart, less than the 14 um that a row of taps needs" $gap]
}

# Keep-outs
# No standard cell within 2 um of a macro
set halo 2.0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box [$macro getBBox]] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $halo && $x1 > $mx0 - $halo && $y0 < $my1 + $halo && $y1 > $my0 - $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}

# Pins
# Lookup requests and responses on the north edge in port order, port 0 at the west; everything else south.
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set port_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [box [$bterm getBBox]] x0 y0 x1 y1
  set edge [expr {$y1 >= $die_y1 ? "north" : ($y0 <= $die_y0 ? "south" : "side")}]
  set wanted [expr {[regexp {^(bank_id|req_|resp_)} $name] ? "north" : "south"}]
  if {$edge ne $wanted} {
    fail "$name is on the $edge edge, not $wanted"
  }
  if {[regexp {^(req_valid|req_bank|req_line|req_byte|resp_hit|resp_data)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend bus_bits $bus [list $bit $x0]
  }
}
foreach bus [dict keys $bus_bits] {
  set bits [dict get $bus_bits $bus]
  set width [expr {[llength $bits] / 32}]
  foreach bit $bits {
    lassign $bit index x
    dict lappend port_span [expr {$index / $width}] $x
  }
}
for {set port 1} {$port < 32} {incr port} {
  set previous [tcl::mathfunc::max {*}[dict get $port_span [expr {$port - 1}]]]
  if {[tcl::mathfunc::min {*}[dict get $port_span $port]] <= $previous} {
    fail "lookup port $port is not east of port [expr {$port - 1}]"
  }
}

# Routing layers
# Signals and pins up to M6, supply pins on M6
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M6"} {
          fail "supply pin [$bterm getName] is on [$layer getName], not M6"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [$layer getName], above M6"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
set settings 0
foreach file [glob flow/fcc_bank/*.tcl] {
  set text [read [set channel [open $file]]]
  close $channel
  foreach {line layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    incr settings
    if {[[$tech findLayer [lindex [split $layers -] end]] getRoutingLevel] > $top_level} {
      fail "$file routes signals up to [lindex [split $layers -] end]"
    }
  }
}
if {!$settings} {
  fail "no set_routing_layers in flow/fcc_bank"
}

# Scan chains
# The SI pins that a net reaches directly or through buffers, inverters and lockup latches
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|DLL)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

# Chains exist once the scan_in pins drive something. Each is followed from its scan_in pin through SI and QN,
# over buffers and lockup latches, and counted.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" &&
      [llength [[$bterm getNet] getITerms]]} {
    incr stitched
  }
}
puts "[llength $scan_flops] scan flops, $stitched scan_in pins in use"
if {!$stitched} {
  puts "no chain is stitched yet, so chain lengths are not checked"
} else {
  set package [read [set channel [open rtl/fcc_pkg.sv]]]
  close $channel
  regexp {BANK_SCAN_CHAINS\s*=\s*(\d+)} $package -> chains
  set lengths {}
  set visited {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set loads [scan_loads $net]
      if {![llength $loads]} break
      if {[llength $loads] > 1} {
        fail "chain $chain branches after $length flops"
        break
      }
      if {[dict exists $visited $loads]} {
        fail "chain $chain meets [$loads getName] a second time"
        break
      }
      dict set visited $loads $chain
      incr length
      set net [[$loads findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "chain lengths $lengths"
  if {$longest > 400} {
    fail "a chain holds $longest flops, over 400"
  }
  foreach length $lengths {
    if {$length < 0.95 * $longest} {
      fail "a chain of $length flops is more than 5% shorter than the longest ($longest)"
    }
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    fail "the chains hold [dict size $visited] of [llength $scan_flops] scan flops"
  }
}

if {$failures} {
  puts "FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN PASS"
