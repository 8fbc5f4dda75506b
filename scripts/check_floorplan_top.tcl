# Top-level floorplan and scan targets, held against the placed or routed database
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# A check that cannot run fails at once
proc abort {message} {
  fail $message
  puts "FLOORPLAN FAIL ($::failures)"
  exit 1
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre_x {shape} {
  return [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
}

proc centre_y {shape} {
  return [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

# Limits
# The top layer and the die area are read from the level's limits, the rest comes from the make target.
foreach name {DATABASE BANK_DATABASE LIMITS PARTITIONS ASPECT_RATIO CHANNEL_LIMIT_UM CHAIN_LIMIT CHAIN_SPREAD_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
foreach name {DATABASE BANK_DATABASE LIMITS} {
  if {![file readable $::env($name)]} {
    abort "$name $::env($name) cannot be read"
  }
}
set text [read [set channel [open $::env(LIMITS)]]]
close $channel
if {![regexp {\n\[routing\]\n(?:[^\[\n][^\n]*\n|\n)*?top_layer\s*=\s*"(\w+)"} $text -> top_layer]} {
  abort "$::env(LIMITS) gives no top_layer in its routing table"
}
if {![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([\d.]+)} $text -> die_area_limit]} {
  abort "$::env(LIMITS) gives no die_area_um2 goal"
}
set partition_count $::env(PARTITIONS)
set aspect_ratio $::env(ASPECT_RATIO)
set channel_limit $::env(CHANNEL_LIMIT_UM)
set chain_limit $::env(CHAIN_LIMIT)
set chain_spread $::env(CHAIN_SPREAD_PCT)

source flow/fcc/views.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "database $::env(DATABASE)"

# Outline
# The floorplan snaps the die width to the partitions' 0.432 um grid, which is all the 6:1 ratio may miss by.
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
puts [format "die %.3f x %.3f um (%.3f:1), %.0f um2" $die_width $die_height [expr {$die_width / $die_height}] $die_area]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the die does not start at the origin"
}
if {abs($die_width - $aspect_ratio * $die_height) > 0.432} {
  fail [format "the die is %.3f x %.3f um, not the specification's %s:1" $die_width $die_height $aspect_ratio]
}
if {$die_area > $die_area_limit} {
  fail [format "the die covers %.0f um2, over the specification's %s" $die_area $die_area_limit]
}

# Partition row
# Partition 0 at the west end and the last one flush with the east edge, all R0 and fixed at one height
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] ne "fcc_bank" || ![regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is not a partition of the row"
    continue
  }
  dict set banks $index $inst
}
set indices [lsort -integer [dict keys $banks]]
set expected {}
for {set index 0} {$index < $partition_count} {incr index} {
  lappend expected $index
}
if {$indices ne $expected} {
  abort "the partitions are u_bank[join $indices ,u_bank], not the specification's $partition_count"
}
set first [[dict get $banks 0] getBBox]
set row_x0 [microns [$first xMin]]
set row_y0 [microns [$first yMin]]
set row_y1 [microns [$first yMax]]
set bank_width [microns [$first getDX]]
set previous ""
set channels {}
foreach index $indices {
  set inst [dict get $banks $index]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "$name is [$inst getOrient], not R0 as the floorplan places it"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set lift [expr {[microns [$box yMin]] - $row_y0}]
  if {abs($lift) > 0.0005} {
    fail [format "%s stands %.3f um %s the row of u_bank0" $name [expr {abs($lift)}] [expr {$lift > 0 ? "above" : "below"}]]
  }
  if {$previous ne ""} {
    set channel [expr {[microns [$box xMin]] - [microns [[$previous getBBox] xMax]]}]
    lappend channels $channel
    if {$channel <= 0} {
      fail [format "%s overlaps %s by %.3f um" $name [$previous getName] [expr {-$channel}]]
    } elseif {$channel > $channel_limit + 0.0005} {
      fail [format "the channel between %s and %s is %.2f um, over the specification's %s um" \
        [$previous getName] $name $channel $channel_limit]
    }
  }
  set previous $inst
}
set row_x1 [microns [[$previous getBBox] xMax]]
if {abs($row_x1 - $die_x1) > 0.0005} {
  fail [format "the row ends %.3f um from the east edge, not flush with it" [expr {$die_x1 - $row_x1}]]
}
puts [format "partition row x %.3f to %.3f um, y %.3f to %.3f um, channels %.3f to %.3f um" \
  $row_x0 $row_x1 $row_y0 $row_y1 [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]

# Keep-outs
# Rows stop short of every partition, so no standard cell stands over a partition or in a channel.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box xMax]] > $row_x0 && [microns [$box xMin]] < $row_x1 &&
      [microns [$box yMax]] > $row_y0 && [microns [$box yMin]] < $row_y1} {
    incr intruders
    if {$intruders <= 5} {
      fail [format "%s stands in the partition row at x %.3f um" [$inst getName] [microns [$box xMin]]]
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells stand in the partition row in all"
}

# Pins
# Edges as the interface gives them. The floorplan puts the lookup control above the west block, the fill
# port in the middle of the south edge at four M5 tracks a pin, and the west edge's pins in three bands: clock,
# reset and test controls beside the south strip, scan pins beside the row, TAP and AXI above it.
set north_pins {^lk_}
set south_pins {^fill_}
set west_bands [list \
  {^(clk|rst_n|axi_clk|axi_rst_n|test_mode|scan_en)$} 0 $row_y0 "beside the south strip" \
  {^(scan_in|scan_out)\[\d+\]$} $row_y0 $row_y1 "beside the partition row" \
  {^(tck|tms|tdi|tdo|trst_n|s_axi_\w+)(\[\d+\])?$} $row_y1 $die_y1 "above the partition row"]
set fill_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [string match fill_* [$bterm getName]]} {
    incr fill_count
  }
}
set m5_pitch [microns [[$tech findLayer M5] getPitch]]
set fill_x0 [expr {($die_width - $fill_count * 4 * $m5_pitch) / 2}]
set fill_x1 [expr {$die_width - $fill_x0}]
set lookup_buses [dict create]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pin_count
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    fail "$name has [llength $bpins] pins, not one shape"
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] eq "NONE"} {
    fail "$name is not placed"
    continue
  }
  set shape [lindex [$bpin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [centre_x $shape]
  set y [centre_y $shape]
  if {[$shape yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$shape yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$shape xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$shape xMax] >= [$die xMax]} {
    set edge east
  } else {
    set edge inner
  }

  set wanted ""
  set band ""
  if {[regexp $north_pins $name]} {
    set wanted north
  } elseif {[regexp $south_pins $name]} {
    set wanted south
  } else {
    foreach {pattern y0 y1 where} $west_bands {
      if {[regexp $pattern $name]} {
        set wanted west
        set band [list $y0 $y1 $where]
      }
    }
  }
  if {$wanted eq ""} {
    fail "$name is not a port of the interface"
    continue
  }
  if {[regexp {^(lk_\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend lookup_buses $bus [list $name $bit $x]
  }
  if {$edge ne $wanted} {
    fail "$name is on the $edge edge, not $wanted"
    continue
  }
  set wanted_layer [expr {$edge eq "west" ? "M4" : "M5"}]
  if {$layer ne $wanted_layer} {
    fail "$name is on $layer, not $wanted_layer as the floorplan places the $edge edge's pins"
  }

  if {$edge eq "west"} {
    lassign $band y0 y1 where
    if {$y < $y0 || $y > $y1} {
      fail [format "%s stands at y %.3f um, not %s" $name $y $where]
    }
  } elseif {$edge eq "south"} {
    if {$x < $fill_x0 || $x > $fill_x1} {
      fail [format "%s stands at x %.3f um, outside the fill span %.3f to %.3f um" $name $x $fill_x0 $fill_x1]
    }
  } elseif {![regexp {^lk_\w+\[\d+\]$} $name] && $x > $row_x0} {
    fail [format "%s stands at x %.3f um, not above the west block" $name $x]
  }
}
puts "$pin_count signal pins"

# Lookup ports in port order, port 0 at the west, ports 4j to 4j+3 above partition j, each in its own slice
if {![dict exists $lookup_buses lk_req_valid]} {
  abort "no lk_req_valid pins"
}
set port_count [llength [dict get $lookup_buses lk_req_valid]]
set ports_per_bank [expr {$port_count / $partition_count}]
set slice [expr {$bank_width / $ports_per_bank}]
set port_pins [dict create]
dict for {bus bits} $lookup_buses {
  set width [expr {[llength $bits] / $port_count}]
  if {$width * $port_count != [llength $bits]} {
    fail "$bus has [llength $bits] bits, not a whole number a port"
    continue
  }
  foreach bit $bits {
    lassign $bit name index x
    dict lappend port_pins [expr {$index / $width}] [list $name $x]
  }
}
for {set port 0} {$port < $port_count} {incr port} {
  set bank [dict get $banks [expr {$port / $ports_per_bank}]]
  set x0 [expr {[microns [[$bank getBBox] xMin]] + ($port % $ports_per_bank) * $slice}]
  set x1 [expr {$x0 + $slice}]
  set xs {}
  set outside {}
  foreach pin [dict get $port_pins $port] {
    lassign $pin name x
    lappend xs $x
    if {$x < $x0 - 0.0005 || $x > $x1 + 0.0005} {
      lappend outside [format "%s at x %.3f um" $name $x]
    }
  }
  if {[llength $outside]} {
    fail [format "lookup port %d has %d of its %d pins outside its slice %.3f to %.3f um above %s, the first %s" \
      $port [llength $outside] [llength $xs] $x0 $x1 [$bank getName] [lindex $outside 0]]
  }
  set span($port) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  if {$port && [lindex $span($port) 0] <= [lindex $span([expr {$port - 1}]) 1]} {
    fail "lookup port $port is not east of port [expr {$port - 1}]"
  }
}

# Routing layers
# One signal and one clock range for every stage of the flow, topped by the specification's top layer, and the
# database held to it: signal pins and wires inside the signal range, clock wires under its top.
proc level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    fail "$name is not a routing layer"
    return 0
  }
  return [$layer getRoutingLevel]
}

set ranges [dict create]
foreach file [lsort [glob flow/fcc/*.tcl]] {
  set text [read [set channel [open $file]]]
  close $channel
  foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
    if {![regexp {\-signal\s+(\w+)-(\w+)} $line -> low high] || ![regexp {\-clock\s+(\w+)-(\w+)} $line -> clock_low clock_high]} {
      fail "$file: cannot read the ranges of: [string trim $line]"
      continue
    }
    dict lappend ranges "$low $high $clock_low $clock_high" [file tail $file]
  }
}
if {[dict size $ranges] != 1} {
  abort "flow/fcc sets [dict size $ranges] routing ranges: [dict keys $ranges]"
}
lassign [lindex [dict keys $ranges] 0] low high clock_low clock_high
puts "flow routing layers: signal $low-$high, clock $clock_low-$clock_high ([join [dict get $ranges "$low $high $clock_low $clock_high"]])"
set min_level [level $low]
set max_level [level $high]
set clock_max_level [level $clock_high]
set spec_level [level $top_layer]
if {$max_level > $spec_level || $clock_max_level > $spec_level} {
  fail "flow/fcc routes up to $high and $clock_high, above the specification's $top_layer"
}
if {[$block getMinRoutingLayer] != $min_level || [$block getMaxRoutingLayer] != $max_level} {
  fail "the database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $low-$high"
}
if {[$block getMaxLayerForClock] != $clock_max_level} {
  fail "the database routes the clock up to level [$block getMaxLayerForClock], not $clock_high"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer_level [[$shape getTechLayer] getRoutingLevel]
      if {$layer_level < $min_level || $layer_level > $max_level} {
        fail "pin [$bterm getName] is on [[$shape getTechLayer] getName], outside $low-$high"
      }
    }
  }
}

# Every segment, via landing and patch of a wire is on the layer that its decoder reports last. A new path
# (opcode 3 is a virtual wire) starts without a point. Pin access starts on M1 without a segment there, so only
# segments count against the bottom of the range.
set decoder [odb::dbWireDecoder]
set routed 0
set strays 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set top_level [expr {$type eq "CLOCK" ? $clock_max_level : $max_level}]
  set found {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    set point ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set here [$decoder getPoint]
        if {$point ne "" && $here ne $point && [[$decoder getLayer] getRoutingLevel] < $min_level} {
          dict set found [[$decoder getLayer] getName] 1
        }
        set point $here
        continue
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT 3]} {
        set point ""
      }
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        dict set found [$layer getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {![$shape isVia] && ([$layer getRoutingLevel] > $top_level || [$layer getRoutingLevel] < $min_level)} {
        dict set found [$layer getName] 1
      }
    }
  }
  if {[dict size $found]} {
    incr strays
    if {$strays <= 10} {
      fail "[$net getName] has a wire on [join [dict keys $found] {, }]"
    }
  }
}
if {$strays > 10} {
  fail "$strays nets have wires outside their layers in all"
}
puts "$routed nets routed"

# Scan chains
# The chain members that a net reaches directly or through buffers, inverters and latches: scan flops by SI,
# partition scan_in pins and scan_out ports, each with the latches on the way.
proc scan_loads {net {latches 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $latches]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[regexp {^scan_in\[\d+\]$} $pin]} {
        lappend loads [list partition [$inst getName]/$pin $latches]
      }
    } elseif {[string match SDFH* $master]} {
      if {$pin eq "SI"} {
        lappend loads [list flop $inst $latches]
      }
    } elseif {([regexp {^(BUF|INV|HB)} $master] && $pin eq "A") || ([string match DLL* $master] && $pin eq "D")} {
      set through [expr {[string match DLL* $master] ? $latches + 1 : $latches}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] $through]
        }
      }
    }
  }
  return $loads
}

# A chain followed from its input net through SI and QN. Returns its flops, and the port it leaves by with
# the latches after its last flop, or nothing where it breaks off.
proc follow_chain {label net seen} {
  upvar $seen visited
  set members {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      if {[llength $loads]} {
        fail "$label branches after [llength $members] flops to [join [lmap load $loads {lindex $load 0}] {, }]"
      } else {
        fail "$label ends after [llength $members] flops without reaching a scan_out port"
      }
      return [list $members "" 0]
    }
    lassign [lindex $loads 0] kind object latches
    if {$kind eq "port"} {
      return [list $members $object $latches]
    }
    if {$kind eq "partition"} {
      fail "$label runs into $object after [llength $members] flops"
      return [list $members "" 0]
    }
    if {[dict exists $visited $object]} {
      fail "$label meets [$object getName] a second time"
      return [list $members "" 0]
    }
    dict set visited $object $label
    lappend members $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "$label stops at [$object getName], whose QN is open"
      return [list $members "" 0]
    }
  }
}

set package [read [set channel [open rtl/fcc_pkg.sv]]]
close $channel
if {![regexp {TOP_SCAN_CHAINS\s*=\s*(\d+)} $package -> top_chains] ||
    ![regexp {BANK_SCAN_CHAINS\s*=\s*(\d+)} $package -> bank_chains]} {
  abort "rtl/fcc_pkg.sv gives no TOP_SCAN_CHAINS or BANK_SCAN_CHAINS"
}
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr scan_ports
  }
}
set bank_pins 0
foreach mterm [[[dict get $banks 0] getMaster] getMTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$mterm getName]]} {
    incr bank_pins
  }
}
if {$bank_pins != $bank_chains || $scan_ports != $top_chains + $partition_count * $bank_chains} {
  abort "$scan_ports scan_in ports and $bank_pins partition chains, not $top_chains top chains and $bank_chains a partition"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net ne "NULL" && [llength [scan_loads $net]]} {
    incr stitched
  }
}
puts "[llength $scan_flops] scan flops, $stitched of $top_chains top chains stitched"

# The top's own chains. Before the stitch stage their lengths are those that it will cut from the scan flops.
set lengths [dict create]
set visited [dict create]
if {!$stitched} {
  set flop_count [llength $scan_flops]
  puts "the top's chains are not stitched yet: lengths as the stitch stage cuts $flop_count flops into $top_chains"
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    dict set lengths "top chain $chain" \
      [expr {($chain + 1) * $flop_count / $top_chains - $chain * $flop_count / $top_chains}]
  }
} elseif {$stitched != $top_chains} {
  fail "only $stitched of $top_chains top chains are stitched"
} else {
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    set label "top chain $chain"
    lassign [follow_chain $label [[$block findBTerm "scan_in\[$chain\]"] getNet] visited] members port latches
    dict set lengths $label [llength $members]
    if {$port ne "" && $port ne "scan_out\[$chain\]"} {
      fail "$label leaves by $port"
    } elseif {$port ne "" && !$latches} {
      fail "$label leaves by $port without a lockup latch"
    }
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    fail "the top chains hold [dict size $visited] of [llength $scan_flops] scan flops"
  }
}

# Partition chains enter at their partition's scan_in pin and return from its scan_out pin to their own port,
# through an exit latch once the chains are stitched.
foreach index $indices {
  set bank [dict get $banks $index]
  for {set bank_chain 0} {$bank_chain < $bank_chains} {incr bank_chain} {
    set chain [expr {$top_chains + $index * $bank_chains + $bank_chain}]
    set label "chain $chain of [$bank getName]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {$loads ne [list [list partition "[$bank getName]/scan_in\[$bank_chain\]" 0]]} {
      fail "scan_in\[$chain\] reaches [join [lmap load $loads {lindex $load 1}] {, }], not [$bank getName]/scan_in\[$bank_chain\]"
    }
    set net [[$bank findITerm "scan_out\[$bank_chain\]"] getNet]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne "scan_out\[$chain\]"} {
      fail "[$bank getName]/scan_out\[$bank_chain\] reaches [join [lmap load $loads {lindex $load 1}] {, }], not scan_out\[$chain\]"
    } elseif {$stitched && ![lindex $loads 0 2]} {
      fail "$label leaves by scan_out\[$chain\] without an exit latch"
    }
  }
}

# The partition's own chains, read from its database, which every instance shares
set bank_database [odb::dbDatabase_create]
odb::read_db $bank_database $::env(BANK_DATABASE)
set bank_block [[$bank_database getChip] getBlock]
set bank_visited [dict create]
for {set bank_chain 0} {$bank_chain < $bank_chains} {incr bank_chain} {
  set label "partition chain $bank_chain"
  set bterm [$bank_block findBTerm "scan_in\[$bank_chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "$::env(BANK_DATABASE) has no scan_in\[$bank_chain\] net"
    continue
  }
  lassign [follow_chain $label [$bterm getNet] bank_visited] members port latches
  dict set lengths $label [llength $members]
  if {$port ne "" && $port ne "scan_out\[$bank_chain\]"} {
    fail "$label leaves by $port"
  }
}

# Lengths of every chain of the design
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
puts "chain lengths $shortest to $longest flops"
dict for {label length} $lengths {
  puts "  $label: $length"
  if {$length > $chain_limit} {
    fail "$label holds $length flops, over the specification's $chain_limit"
  }
  if {$length < (1.0 - $chain_spread / 100.0) * $longest} {
    fail "$label holds $length flops, more than the specification's $chain_spread% short of the longest ($longest)"
  }
}

if {$failures} {
  puts "FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN PASS"
