# Register-to-register setup paths across the top's partition row, one mode in a session

source flow/fcc/corners.tcl
set database $::env(DATABASE)
set mode $::env(MODE)
set constraints constraints/fcc_$mode.sdc
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set output $::env(OUTPUT)
file mkdir [file dirname $output]
set report [open $output w]

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc fail {message} {
  say "CHECK row_crossings FAIL $::mode: $message"
  close $::report
  exit 1
}

foreach file [list $database $constraints {*}$spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_db $database
set block [ord::get_db_block]

# Partition row
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fcc_bank"} {
    lappend banks $inst
  }
}
if {![llength $banks]} {
  fail "$database holds no fcc_bank instance, so it has no partition row"
}
set west_edges {}
set bottoms {}
set tops {}
foreach bank $banks {
  if {![$bank isPlaced]} {
    fail "partition [$bank getName] is not placed"
  }
  set box [$bank getBBox]
  lappend west_edges [$box xMin]
  lappend bottoms [$box yMin]
  lappend tops [$box yMax]
}
set row_x0 [tcl::mathfunc::min {*}$west_edges]
set row_y0 [tcl::mathfunc::min {*}$bottoms]
set row_y1 [tcl::mathfunc::max {*}$tops]

# Pins in the row band, the channels included, belong to neither strip. A pin west of the row's west end and
# above the south strip is in the west block, and a path that turns there goes around the row, not across it.
proc side {x y} {
  if {$y < $::row_y0} {
    return south
  } elseif {$x < $::row_x0} {
    return west
  } elseif {$y > $::row_y1} {
    return north
  }
  return row
}

# Parasitics
if {$spef ne ""} {
  read_spef -corner slow $spef
  set ::clock_tree_built 1
  set parasitics "extracted, $spef"
} else {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      fail "$database is routed, and its SPEF is not given"
    }
  }
  set parasitics "placement estimate"
}

# Constraints
tee -quiet -variable log [list read_sdc $constraints]
if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
  fail "$constraints: $line"
}
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Worst path to each register endpoint at the slow corner
set data_pins [all_registers -data_pins]
set path_ends [find_timing_paths -path_delay max -scenes slow -from [all_registers -clock_pins] -to $data_pins \
  -endpoint_path_count 1 -group_path_count [llength $data_pins]]
if {![llength $path_ends]} {
  fail "no register-to-register setup path in $database"
}

set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set listed {}
set doubles {}
set endpoints [dict create]
foreach path_end $path_ends {
  set crossings 0
  set length 0
  set previous ""
  set sides {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![[$iterm getInst] isPlaced]} {
      fail "[get_full_name $pin] has no placed location"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      fail "[get_full_name $pin] has no pin shape"
    }
    if {[llength $sides]} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    set here [side $x $y]
    lappend sides $here
    if {$here eq "row"} continue
    if {($previous eq "north" && $here eq "south") || ($previous eq "south" && $here eq "north")} {
      incr crossings
    }
    set previous $here
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  dict set endpoints $end 1
  set ends [list [lindex $sides 0] [lindex $sides end]]
  if {$crossings > 1 || $ends in {{north south} {south north}}} {
    lappend listed [list $crossings [expr {$length * $to_um}] [get_property $path_end slack] $start $end]
  }
  if {$crossings > 1} {
    lappend doubles [lindex $listed end]
  }
}

# List
say "database $database"
say "mode $mode ($constraints), slow corner, parasitics: $parasitics"
say [format "partition row: %d partitions, y %.3f to %.3f um, west end at x %.3f um" [llength $banks] \
  [expr {$row_y0 * $to_um}] [expr {$row_y1 * $to_um}] [expr {$row_x0 * $to_um}]]
say [format "%d register endpoints; only the worst setup path to each endpoint is examined, so a path that is\
  not its endpoint's worst is not seen" [dict size $endpoints]]
say "listed: paths whose ends lie in opposite strips, or whose pins cross the row more than once"
say [format "%-8s %9s %10s %10s  %s" mode crossings length_um slack_ps "startpoint -> endpoint"]
foreach path [lsort -integer -decreasing -index 0 [lsort -real -index 2 $listed]] {
  lassign $path crossings length slack start end
  say [format "%-8s %9d %10.1f %10.1f  %s -> %s" $mode $crossings $length $slack $start $end]
}

# Verdict
# A double crossing is allowed only from a startpoint that the allowance file names with its reason.
set allowed {}
if {[info exists ::env(ALLOWED)] && $::env(ALLOWED) ne ""} {
  if {![file readable $::env(ALLOWED)]} {
    fail "missing $::env(ALLOWED)"
  }
  set channel [open $::env(ALLOWED)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> pattern reason]} {
      fail "unparsed line in $::env(ALLOWED): $line"
    }
    lappend allowed $pattern $reason
  }
  close $channel
}
set failing {}
foreach path $doubles {
  lassign $path crossings length slack start end
  set reason ""
  foreach {pattern text} $allowed {
    if {[string match $pattern $start]} {
      set reason $text
      break
    }
  }
  set line [format "%s: %s -> %s crosses the row %d times, %.1f um along its pins, slack %.1f ps" \
    $mode $start $end $crossings $length $slack]
  if {$reason ne ""} {
    say "CROSSING ALLOWED $line ($reason)"
  } else {
    say "CROSSING FAIL $line"
    lappend failing $path
  }
}
if {[llength $failing]} {
  fail "[llength $failing] of [llength $path_ends] paths cross the row more than once"
}
say "CHECK row_crossings PASS $mode: [llength $path_ends] paths, [llength $listed] listed,\
  [expr {[llength $doubles] - [llength $failing]}] crossing twice from an allowed startpoint, no other crosses the\
  row more than once"
close $report
