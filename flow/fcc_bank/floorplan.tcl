# Bank partition floorplan
source flow/asap7.tcl
read_verilog build/fcc_bank/1_synth.v
link_design fcc_bank

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 1 "expected 8 macros, found [llength $macros]"
}

# Outline
# The outline was fixed at RTL freeze (Pediment-FCC plan, Fixed outlines) and the top is placed against it, so it
# stays as it is when the netlist changes.
set width 127.440
set height 117.990
set margin 2.16
initialize_floorplan \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
utl::info FLW 2 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Macros
# Column s holds sub-bank s, ping (m = s) in the north row and pong (m = 4 + s) in the south row. The pins are on
# the left edge, so columns 0 and 2 are mirrored and each pair of columns faces a shared channel. The outer columns
# stand flush with the core's edges, and the pairs stand apart by what is left. That gap holds byte select logic
# and repeaters, since without it the byte select's nets between the two channels crossed 33 um of macros that
# no buffer can stand on, and broke the slew limit.
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel 20.0
set gap [expr {$width - 4 * $macro_width - 2 * $channel}]
set column_x [list \
  $margin \
  [expr {$margin + $macro_width + $channel}] \
  [expr {$margin + 2 * $macro_width + $channel + $gap}] \
  [expr {$margin + 3 * $macro_width + 2 * $channel + $gap}]]
set column_orient {MY R0 MY R0}
# The lowest read pin of a north-row macro lies 48 nm above its bottom edge, too close to the M4 obstruction of an
# abutting south-row macro for a wire to keep its spacing, so the rows stand two cell rows apart.
set row_gap 0.54
foreach inst $macros {
  if {![regexp {(\d+)\D*u_macro$} [$inst getName] -> m]} {
    utl::error FLW 3 "no macro index in [$inst getName]"
  }
  set column [expr {$m % 4}]
  set row_y [expr {$m < 4 ? $margin + $macro_height + $row_gap : $margin}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $row_y] \
    -orientation [lindex $column_orient $column]
  $inst setPlacementStatus FIRM
}

# Keep-outs
# No row lies within the halo of a macro.
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins
# North: the shared request fields, then each lookup port's request and response bits in port order, port 0 at
# the west. South, from the west: fill under the western channel, scan and then control around the clock in the
# gap between the column pairs, MBIST under the eastern channel.
suppress_message PPL 70

# Bits of the ports that match a pattern, by name and then by index
proc pin_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      lappend bits [list $base $bit $name]
    } else {
      lappend bits [list $name 0 $name]
    }
  }
  return [lmap bit [lsort -index 0 [lsort -index 1 -integer $bits]] {lindex $bit 2}]
}

# Pins spread evenly from x0 to x1, each on the nearest M5 track
proc place_row {names edge x0 x1} {
  set y [expr {$edge eq "north" ? $::margin * 2 + $::height : 0}]
  set pitch [expr {($x1 - $x0) / [llength $names]}]
  set x [expr {$x0 + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set north [concat [pin_bits bank_id*] [pin_bits req_prio*]]
set port_fields {req_valid req_bank req_line req_byte resp_hit resp_data}
for {set port 0} {$port < 32} {incr port} {
  foreach field $port_fields {
    set bits [pin_bits $field*]
    set per_port [expr {[llength $bits] / 32}]
    lappend north {*}[lrange $bits [expr {$port * $per_port}] [expr {($port + 1) * $per_port - 1}]]
  }
}
place_row $north north $margin [expr {$margin + $width}]

set middle [expr {$margin + $width / 2}]
place_row [pin_bits fill_*] south [expr {[lindex $column_x 0] + $macro_width}] [lindex $column_x 1]
place_row [concat [pin_bits scan_in*] [pin_bits scan_out*]] south [expr {[lindex $column_x 2] - $gap + $halo}] \
  [expr {$middle - 3}]
place_row [list rst_n read_half clk test_mode scan_en] south [expr {$middle - 3}] [expr {$middle + 3}]
place_row [pin_bits mbist_*] south [expr {[lindex $column_x 2] + $macro_width}] [lindex $column_x 3]

set placed 0
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 4 "[expr {[llength [$block getBTerms]] - $placed}] pins have no place"
}

write_db build/fcc_bank/2_1_floorplan.odb
