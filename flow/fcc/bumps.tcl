# Bump array of the top level, written as the feed points that sign-off takes for IR drop

# 16 um pads on a 50 um lattice centred on the die, VDD and VSS alternating in both directions, so
# adjacent bumps are 50 um apart and the nearest bumps of one rail 70.7 um.
set bump_pitch 50.0
set bump_pad 16.0
set lattice $bump_pitch
set half_pad [expr {$bump_pad / 2}]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_columns [expr {int(($die_width - $bump_pad) / $lattice) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $lattice) + 1}]

set straps [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list \
          [expr {([ord::dbu_to_microns [$wire xMin]] + [ord::dbu_to_microns [$wire xMax]]) / 2}] \
          [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
}

# The first column sits on the VDD strap nearest the centred position; the M9 pitch divides
# the lattice, so every column falls on a VDD strap.
set centred_x0 [expr {($die_width - ($bump_columns - 1) * $lattice) / 2}]
set bump_x0 {}
foreach strap [dict get $straps VDD] {
  set centre [lindex $strap 0]
  if {$bump_x0 eq "" || abs($centre - $centred_x0) < abs($bump_x0 - $centred_x0)} {
    set bump_x0 $centre
  }
}
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $lattice) / 2}]

# M9 is thin (0.4 ohm a square), so each pad feeds every strap of its rail that runs under it:
# points every 4 um along each such strap, within the pad.
set output [open build/fcc/power_sources.toml w]
puts $output "# Feed points under the bump pads, written by flow/fcc/bumps.tcl from the power grid"
puts $output "\[power\]"
foreach net {VDD VSS} {
  set pads {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {($column + $row) % 2 != ($net eq "VSS")} {
        continue
      }
      set x [expr {$bump_x0 + $column * $lattice}]
      set y [expr {$bump_y0 + $row * $lattice}]
      set points {}
      foreach strap [dict get $straps $net] {
        lassign $strap centre y0 y1
        if {abs($centre - $x) > $half_pad} {
          continue
        }
        for {set dy -$half_pad} {$dy <= $half_pad} {set dy [expr {$dy + 4.0}]} {
          set point_y [expr {$y + $dy}]
          if {$point_y > $y0 && $point_y < $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          }
        }
      }
      if {[llength $points] == 0} {
        error "no $net strap on M9 under the bump at $x $y"
      }
      lappend pads [join $points ", "]
    }
  }
  puts $output "sources.$net = \[\n  [join $pads ",\n  "],\n\]"
  puts "$net: [llength $pads] bumps"
}
close $output
