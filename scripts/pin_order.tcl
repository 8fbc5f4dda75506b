# Generates the pin order tables in doc/generated/ from a level's placed database, each pin checked against its LEF

set database $::env(DATABASE)
set lef $::env(LEF)
set output $::env(OUTPUT)
set port_buses $::env(PORT_BUSES)
set command [expr {[info exists ::env(COMMAND)] ? $::env(COMMAND) : "scripts/pin_order.tcl"}]
set key pin_order

proc fail {text} {
  puts "CHECK $::key FAIL $text"
  exit 1
}

foreach file [list $database $lef] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

# Database
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set key pin_order_$level
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [$die dx]
set height [$die dy]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# Edge, layer and centre of one rectangle, relative to the outline's lower left corner
proc describe {layer x0 y0 x1 y1} {
  set sides {}
  if {$y1 == $::height} { lappend sides north }
  if {$y0 == 0} { lappend sides south }
  if {$x0 == 0} { lappend sides west }
  if {$x1 == $::width} { lappend sides east }
  set side [expr {[llength $sides] == 1 ? [lindex $sides 0] : "inside"}]
  return [list $side $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc shapes_of_bterm {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $::die_x}] \
        [expr {[$box yMin] - $::die_y}] [expr {[$box xMax] - $::die_x}] [expr {[$box yMax] - $::die_y}]]
    }
  }
  return [lsort $shapes]
}

proc shapes_of_mterm {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set pins [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes [shapes_of_bterm $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $shapes
    continue
  }
  if {[llength $shapes] != 1} {
    fail "$name has [llength $shapes] shapes in $database, where every signal pin has one"
  }
  dict set pins $name [describe {*}[lindex $shapes 0]]
}

# LEF
# The abstract is read into the same session as a library of its own, so its macro sits beside the block.
if {[catch {read_lef -library $lef} message]} {
  fail "$lef could not be read: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$lef has no macro $level"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "$lef gives $level as [um [$master getWidth]] x [um [$master getHeight]] um, the database\
    [um $width] x [um $height] um"
}

set problems {}
set lef_names {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_names $name
  set shapes [shapes_of_mterm $mterm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {![dict exists $supplies $name]} {
      lappend problems "supply $name is in the LEF only"
    } elseif {[llength $shapes] != [llength [dict get $supplies $name]]} {
      lappend problems "supply $name has [llength $shapes] shapes in the LEF and\
        [llength [dict get $supplies $name]] in the database"
    } elseif {$shapes ne [dict get $supplies $name]} {
      lappend problems "supply $name has shapes in the LEF that the database does not have"
    }
    continue
  }
  if {![dict exists $pins $name]} {
    lappend problems "$name is in the LEF only"
    continue
  }
  if {[llength $shapes] != 1} {
    lappend problems "$name has [llength $shapes] shapes in the LEF"
    continue
  }
  lassign [describe {*}[lindex $shapes 0]] lef_side lef_layer lef_x lef_y
  lassign [dict get $pins $name] side layer x y
  if {$lef_side ne $side} {
    lappend problems "$name is on the $lef_side edge in the LEF and on the $side edge in the database"
  } elseif {$lef_layer ne $layer} {
    lappend problems "$name is on $lef_layer in the LEF and on $layer in the database"
  } elseif {$lef_x != $x || $lef_y != $y} {
    lappend problems "$name is at ([um $lef_x], [um $lef_y]) in the LEF and at ([um $x], [um $y]) in the database"
  }
}
foreach name [concat [dict keys $pins] [dict keys $supplies]] {
  if {$name ni $lef_names} {
    lappend problems "$name is missing from the LEF"
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "CHECK $key pin $problem"
  }
  fail "[llength $problems] of [expr {[dict size $pins] + [dict size $supplies]}] pins disagree with $lef"
}
foreach name [dict keys $pins] {
  if {[lindex [dict get $pins $name] 0] eq "inside"} {
    fail "$name is on no single edge of the outline"
  }
}

# Port of each pin of the per-port buses
set bus_bits [dict create]
dict for {name pin} $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus in $port_buses} {
    dict lappend bus_bits $bus $bit
  }
}
set port_count 0
foreach bus $port_buses {
  if {![dict exists $bus_bits $bus]} {
    fail "$level has no bus $bus"
  }
  set bus_width [llength [dict get $bus_bits $bus]]
  if {!$port_count || $bus_width < $port_count} {
    set port_count $bus_width
  }
}
set port_of [dict create]
foreach bus $port_buses {
  set bus_width [llength [dict get $bus_bits $bus]]
  if {$bus_width % $port_count} {
    fail "$bus has $bus_width bits, not a multiple of $port_count ports"
  }
  foreach bit [dict get $bus_bits $bus] {
    dict set port_of "$bus\[$bit\]" [expr {$bit / ($bus_width / $port_count)}]
  }
}

# Edges in order
set edges {north south west east}
set edge_order {north {2 increasing} south {2 increasing} west {3 decreasing} east {3 decreasing}}
set rows [dict create]
foreach edge $edges {
  set on_edge {}
  dict for {name pin} $pins {
    lassign $pin side layer x y
    if {$side eq $edge} {
      lappend on_edge [list $name $layer $x $y]
    }
  }
  lassign [dict get $edge_order $edge] index direction
  dict set rows $edge [lsort -real -$direction -index $index $on_edge]
}

# Partitions under each port's span, at the top
set partitions {}
set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : ""}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [expr {[$box xMin] - $die_x}] [expr {[$box xMax] - $die_x}]]
  }
}

# Simple table with a title
proc table {title header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap column_width $widths {string repeat = $column_width}] "  "]
  set lines [list ".. table:: $title" "" "   $rule"]
  set format [join [lmap column_width $widths {string cat %- $column_width s}] "  "]
  lappend lines "   [string trimright [format $format {*}$header]]" "   $rule"
  foreach row $rows {
    lappend lines "   [string trimright [format $format {*}$row]]"
  }
  lappend lines "   $rule" ""
  return $lines
}

set text [list "Generated by ``$command`` (scripts/pin_order.tcl) from ``$database``, with every pin read back\
  against ``$lef``. Do not edit." ""]

set counts [lmap edge $edges {llength [dict get $rows $edge]}]
lappend text "``$level`` measures [um $width] x [um $height] um and has [dict size $pins] signal pins:\
  [lindex $counts 0] on the north edge, [lindex $counts 1] on the south edge, [lindex $counts 2] on the west edge\
  and [lindex $counts 3] on the east edge. A position is the pin's centre in um from the lower left corner of\
  the outline, x on the north and south edges and y on the west and east edges." ""

# Lookup ports
set spans [dict create]
foreach row [dict get $rows north] {
  lassign $row name layer x y
  if {[dict exists $port_of $name]} {
    dict lappend spans [dict get $port_of $name] $x
  }
}
set port_rows {}
set in_order 1
set previous_end -1
for {set port 0} {$port < $port_count} {incr port} {
  if {![dict exists $spans $port]} {
    fail "port $port has no pin on the north edge"
  }
  set xs [lsort -real [dict get $spans $port]]
  set first [lindex $xs 0]
  set last [lindex $xs end]
  if {$first <= $previous_end} {
    set in_order 0
  }
  set previous_end $last
  set row [list $port [llength $xs] [um $first] [um $last]]
  if {[llength $partitions]} {
    set below ""
    foreach partition $partitions {
      lassign $partition name x0 x1
      if {$first >= $x0 && $last <= $x1} {
        set below $name
      }
    }
    lappend row [expr {$below eq "" ? "between" : $below}]
  }
  lappend port_rows $row
}
set header {Port Pins {From x} {To x}}
if {[llength $partitions]} {
  lappend header Below
}
set order_text [expr {$in_order ? "every pin of port k lies west of every pin of port k+1" :
  "the spans of some ports overlap"}]
lappend text "The per-port buses are [join [lmap bus $port_buses {string cat ``$bus``}] {, }]. On the north edge\
  $order_text." ""
lappend text {*}[table "Ports of ``$level`` on the north edge" $header $port_rows]

# Every signal pin
foreach edge $edges {
  set edge_rows {}
  set order 0
  foreach row [dict get $rows $edge] {
    lassign $row name layer x y
    set port [expr {[dict exists $port_of $name] ? [dict get $port_of $name] : ""}]
    if {$edge in {north south}} {
      set position [um $x]
    } else {
      set position [um $y]
    }
    lappend edge_rows [list [incr order] $name $port $layer $position]
  }
  if {![llength $edge_rows]} continue
  set direction [expr {$edge in {north south} ? "from west to east" : "from north to south"}]
  lappend text {*}[table "Signal pins of ``$level`` on the $edge edge, $direction" \
    {Order Pin Port Layer Position} $edge_rows]
}

# Supplies
set supply_rows {}
foreach name [lsort [dict keys $supplies]] {
  set shapes [dict get $supplies $name]
  set per_layer [dict create]
  foreach shape $shapes {
    dict incr per_layer [lindex $shape 0]
  }
  foreach layer [lsort [dict keys $per_layer]] {
    lappend supply_rows [list $name $layer [dict get $per_layer $layer]]
  }
}
lappend text {*}[table "Supply pins of ``$level``" {Net Layer Shapes} $supply_rows]

file mkdir [file dirname $output]
set channel [open $output.partial w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $output.partial $output
puts "CHECK $key PASS [dict size $pins] signal pins and [dict size $supplies] supplies of $database agree with\
  $lef in side, layer and position; [join [lmap edge $edges count $counts {string cat "$count $edge"}] {, }];\
  wrote $output"
