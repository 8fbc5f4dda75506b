# Top-level floorplan: outline, partition row, pins, rows and placement regions

source flow/fcc/views.tcl
source flow/checks.tcl
read_lef $::env(FCC_BANK_LEF)
read_verilog $::env(FCC_NETLIST)
link_design fcc

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc snap {microns step} {
  return [format %.3f [expr {round($microns / $step) * $step}]]
}

# Partition outline from its abstract
set bank_master [[ord::get_db] findMaster fcc_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Partitions stand on a 0.432 um grid in x (8 sites, 9 M5 tracks), which keeps their M5 pins
# on the top's tracks, and on a 2.16 um grid in y (8 rows, 45 M4 tracks).
set grid_x 0.432
set grid_y 2.16

# Channels of about 10 um between partitions, at most 12
set bank_pitch [snap [expr {$bank_width + 10.0}] $grid_x]
set channel [expr {$bank_pitch - $bank_width}]

# Strips are sized by their east-west wires at half the M4 and M6 tracks: about 430 wires at
# the west end of the south strip (fill beat, fail flags, scan, MBIST and control) and about
# 870 along the north strip (17 request and 9 response bits a port, SKEW, top chains).
set m4_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
set m6_pitch [ord::dbu_to_microns [[$tech findLayer M6] getPitch]]
set wires_per_micron [expr {0.5 * (1.0 / $m4_pitch + 1.0 / $m6_pitch)}]
set south_height [snap [expr {430 / $wires_per_micron}] $grid_y]
set die_height [snap [expr {$south_height + $bank_height + 870 / $wires_per_micron}] $grid_y]
set north_height [expr {$die_height - $south_height - $bank_height}]
set bank_y $south_height

# Outline six times as long as it is tall; the west block takes what the row leaves
set die_width [snap [expr {6 * $die_height}] $grid_x]
set west_width [expr {$die_width - 7 * $bank_pitch - $bank_width}]

utl::info FLW 200 [format "partition %.3f x %.3f um, channel %.3f, pitch %.3f" \
  $bank_width $bank_height $channel $bank_pitch]
utl::info FLW 201 [format "die %.3f x %.3f um (%.2f:1), south strip %.3f, north strip %.3f, west block %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $south_height $north_height $west_width]
if {$channel > 12.0 || $west_width < 40.0} {
  utl::error FLW 202 "the partition row does not fit the outline"
}

# Rows stop one row short of the north and south edges, so the outer rails lie inside the die
set row_height 0.27
initialize_floorplan \
  -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row_height $die_width [expr {$die_height - $row_height}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partition row, bank 0 at the west end
set banks [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fcc_bank" ? $inst : ""}
}] ""]
if {[llength $banks] != 8} {
  utl::error FLW 203 "expected 8 fcc_bank instances, found [llength $banks]"
}
foreach inst $banks {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$west_width + $index * $bank_pitch}]
  place_macro -macro_name [$inst getName] -location "$x $bank_y" -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Rows end half a channel from each partition, so the channels hold only wires
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2}] \
  -halo_width_y $grid_y

# Lookup ports on the north edge in port order, ports 4j to 4j+3 above partition j
set port_count [llength [get_ports lk_req_valid*]]
set ports_per_bank [expr {$port_count / 8}]
set slice [expr {$bank_width / $ports_per_bank}]
set lookup_buses [dict create]
set lookup_control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(lk_\w+)\\?\[(\d+)\\?\]$} $name -> bus bit]} {
    dict lappend lookup_buses $bus $name
  } elseif {[string match lk_* $name]} {
    lappend lookup_control $name
  }
}
set lookup_pins [dict create]
dict for {bus names} $lookup_buses {
  set bits_per_port [expr {[llength $names] / $port_count}]
  foreach name $names {
    regexp {\[(\d+)\\?\]$} $name -> bit
    dict lappend lookup_pins [expr {$bit / $bits_per_port}] $name
  }
}
for {set port 0} {$port < $port_count} {incr port} {
  set x0 [expr {$west_width + ($port / $ports_per_bank) * $bank_pitch + ($port % $ports_per_bank) * $slice}]
  set x1 [expr {$x0 + $slice}]
  set_io_pin_constraint -region top:$x0-$x1 -pin_names [lsort -dictionary [dict get $lookup_pins $port]]
}
set_io_pin_constraint -region top:0-$west_width -pin_names $lookup_control

# Fill port in the middle of the south edge, four M5 tracks a pin
set fill_pins [get_ports fill_*]
set m5_pitch [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]
set fill_span [expr {[llength $fill_pins] * 4 * $m5_pitch}]
set x0 [expr {($die_width - $fill_span) / 2}]
set x1 [expr {$x0 + $fill_span}]
set_io_pin_constraint -region bottom:$x0-$x1 -pin_names $fill_pins

# West edge: clock, reset and test controls beside the south strip, scan pins beside the
# partition row, TAP and AXI above it
set_io_pin_constraint -region left:0-$south_height \
  -pin_names [get_ports {clk rst_n axi_clk axi_rst_n test_mode scan_en}]
set_io_pin_constraint -region left:$south_height-[expr {$south_height + $bank_height}] \
  -pin_names [get_ports {scan_in* scan_out*}]
set_io_pin_constraint -region left:[expr {$south_height + $bank_height}]-$die_height \
  -pin_names [get_ports {tck tms tdi tdo trst_n s_axi_*}]

place_pins -hor_layers M4 -ver_layers M5

# Placement regions
proc create_group {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  return [odb::dbGroup_create $region $name]
}

# The third of the north strip next to the partitions stays outside the port regions, for
# the collection OR, broadcast repeaters and the logic that all ports share. Each partition's
# fill word register sits in the middle third of the south strip below it; the lower third
# keeps the beat register and lane decode by the fill pins, the upper third the clock tree,
# MBIST bus and scan wiring. The 10 um of the west block next to partition 0 are left for cells
# between the west block and the row, and a band along each edge for the port buffers.
set edge_band $grid_y
set port_y0 [snap [expr {$bank_y + $bank_height + $north_height / 3}] $grid_y]
set port_y1 [expr {$die_height - $edge_band}]
for {set port 0} {$port < $port_count} {incr port} {
  set x0 [expr {$west_width + ($port / $ports_per_bank) * $bank_pitch + ($port % $ports_per_bank) * $slice}]
  set port_group($port) [create_group port$port $x0 $port_y0 [expr {$x0 + $slice}] $port_y1]
}
set word_y0 [snap [expr {$south_height / 3}] $grid_y]
set word_y1 [snap [expr {2 * $south_height / 3}] $grid_y]
for {set bank 0} {$bank < 8} {incr bank} {
  set x0 [expr {$west_width + $bank * $bank_pitch}]
  set word_group($bank) [create_group fill$bank $x0 $word_y0 [expr {$x0 + $bank_width}] $word_y1]
}
# The L6 register where the two collection chains meet, across the channel in the middle of the
# row. The chains' hops have no region, since their wires already draw each hop to its partition,
# and the rest of the lower third must stay open for the broadcast repeaters.
set collect_y0 [expr {$bank_y + $bank_height}]
set middle [expr {$west_width + 4 * $bank_pitch - $channel / 2}]
set collect_group [create_group collect [expr {$middle - 40.0}] $collect_y0 [expr {$middle + 40.0}] $port_y0]

# The two broadcast relays, each driving the four partitions of its half of the row, in the lower
# third like the collection register. A relay's copy of a request comes from any port stage with
# the whole cycle, and goes to its partitions' pins with the top's 650 ps share. The L1 register of
# port 0 reaches the eastern relay over the row less the distance d from the western relay to the
# west end of the row, which the relay's own output covers, so at about 1 ps a micron on global-route
# layers (runs/route-fcc.rst) with 50 ps from the clock both legs keep equal slack where
# 600 - d = 900 - row + d, that is d = (row - 300) / 2, about 37% of the row from each end.
# Each region spans 200 um, so that each relay register can sit towards the partitions that it drives.
# At 80 um the relays, their broadcast repeaters and clock leaves drew up to 18.8 W/mm2 in 20 x 8 um tiles,
# against 1.1 for the top as a whole, and the rails there dropped the most (runs/route-fcc-7.rst). The
# regions end 10 um short of the collection register's.
set row_length [expr {8 * $bank_pitch - $channel}]
set relay_offset [expr {($row_length - 300.0) / 2}]
set relay_x [list [expr {$west_width + $relay_offset}] [expr {$west_width + $row_length - $relay_offset}]]
set relay_half_width 100.0
for {set half 0} {$half < 2} {incr half} {
  set x [lindex $relay_x $half]
  set relay_group($half) [create_group relay$half [expr {$x - $relay_half_width}] $collect_y0 \
    [expr {$x + $relay_half_width}] $port_y0]
}

set west_x1 [expr {$west_width - $channel / 2 - 10.0}]
set west_group [create_group west $edge_band $south_height $west_x1 $port_y1]

# The beat checks that enable the fill beat's clock gate (transfer, first beat, in tile), in the
# lower third by the fill pins, where fill_valid and fill_first arrive and the gate stands among
# the beat register. Placed freely they sat 215 um west of the pins, pulled by the tile controller,
# and the enable missed by 43 ps after the tree (runs/route-fcc-3.rst). The members are the fill
# path's cells in the enable's fan-in, back to its registers and ports.
set fill_middle [expr {$die_width / 2}]
set beat_group [create_group beat [expr {$fill_middle - 40.0}] $edge_band [expr {$fill_middle + 40.0}] $word_y0]
# The tile controller's fill_skew, between the register file in the west block, which loads it, and the word map
# in the beat checks' region, which it feeds, each within one clk period. From the tile controller in the north strip
# its wire to the word map missed by 153.3 ps at global route (runs/route-fcc-12.rst), and beside the word map the
# register file's wire to it missed by 97.2 ps (runs/route-fcc-12.rst, trial C); at x = 300 to 380 um both pass
# (runs/route-fcc-13.rst, trial D).
set skew_group [create_group skew 300.0 $edge_band 380.0 $word_y0]
set beat_enable [get_pins u_fill/u_beat_gate/u_cell/ENA]
if {[llength $beat_enable] != 1} {
  utl::error FLW 206 "the fill beat gate's enable pin u_fill/u_beat_gate/u_cell/ENA is not in the netlist"
}
set beat_cells [dict create]
foreach cell [get_fanin -to $beat_enable -flat -only_cells] {
  set name [get_full_name $cell]
  if {[string match u_fill/* $name] && ![string match u_fill/u_beat_gate/* $name]} {
    dict set beat_cells $name 1
  }
}

# Members by the instance paths of rtl/fcc.sv; synthesis keeps module boundaries in cell names
set port_stage {^g_group\\?\[(\d+)\\?\]\.u_group/g_port\\?\[(\d+)\\?\]\.u_port/}
set fill_word {^u_fill/g_word\\?\[(\d+)\\?\]\.}
set collect_register {^u_collect/[^/]+$}
set relay_register {^g_relay\\?\[(\d)\\?\]\.u_relay/}
# The tile controller's copy of read_half for partitions 4 to 7 sits with the eastern broadcast relay in the north
# strip, so that its wire to each of their pins stays within the top's 650 ps share and its input, which depends
# on the MBIST sequencer's running flag south of the row, crosses the row once: beside partition 5's fill word
# register, south of the row, that path crossed it twice (runs/route-fcc-9.rst). Its copy of tile_lost for
# fill_tile_lost sits among the beat checks by the fill pins, whose first beat and the sequencer's invalidate are
# all that it follows. From the tile controller, read_half ran 1 mm to partition 7 and tile_lost 450 um round the
# row to its pin (runs/route-fcc-9.rst). The fill path's word map joins the beat checks too: it maps the beat's
# quad, south of the row, into the beat registers beside it, and left free the placer split it across the row.
set half_copy {^u_tile/read_half_east\$}
set lost_copy {^u_tile/tile_lost_fill\$}
set word_map {^u_fill/u_map/}
# The tile controller's fill_skew has a region of its own (above); the read SKEW takes it at a swap, register to
# register across the row.
set fill_skew {^u_tile/fill_skew\\?\[\d+\\?\]\$}
# The reset pipeline and the MBIST sequencer drive all eight partitions and the port stages, so they
# stay out of the west block and the placer puts them along the row; only the synchroniser stays by
# the reset pin.
set west_block {^(u_reset/u_core_reset_sync|u_regs|u_regs_clock_mux|u_tap)/}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $port_stage $name -> group index]} {
    $port_group([expr {$group * $ports_per_bank + $index}]) addInst $inst
  } elseif {[regexp $fill_word $name -> bank]} {
    $word_group($bank) addInst $inst
  } elseif {[regexp $half_copy $name]} {
    $relay_group(1) addInst $inst
    incr copies(half)
  } elseif {[regexp $fill_skew $name]} {
    $skew_group addInst $inst
    incr fill_skew_bits
  } elseif {[regexp $lost_copy $name] || [regexp $word_map $name]} {
    $beat_group addInst $inst
    if {[regexp $lost_copy $name]} {
      incr copies(lost)
    }
  } elseif {[regexp $collect_register $name]} {
    $collect_group addInst $inst
  } elseif {[regexp $relay_register $name -> half]} {
    $relay_group($half) addInst $inst
  } elseif {[regexp $west_block $name]} {
    $west_group addInst $inst
  } elseif {[dict exists $beat_cells $name]} {
    $beat_group addInst $inst
  }
}
if {![info exists fill_skew_bits] || $fill_skew_bits != 10} {
  utl::error FLW 208 "the tile controller's fill_skew is not ten registers in the netlist"
}
# Synthesis merges a register into an equal one unless both are kept: each original must stand beside its copy.
foreach copy {half lost} original {read_half tile_lost} {
  set found [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] "^u_tile/$original\\\$"]]
  if {![info exists copies($copy)] || $found != 1} {
    utl::error FLW 207 "the tile controller's $original and its copy are not two registers in the netlist"
  }
}
foreach group [$block getGroups] {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  if {$area == 0.0} {
    utl::error FLW 204 "placement region [$group getName] matches no instance"
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set region_area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  utl::info FLW 205 [format "region %-7s %6d cells %8.1f um2, %4.1f%% of the region" \
    [$group getName] [llength [$group getInsts]] $area [expr {100 * $area / $region_area}]]
}

check_macros
write_db build/fcc/2_1_floorplan.odb
