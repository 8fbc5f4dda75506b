# Hand-off views of one level read back as an integrator reads them
#
# PART=views: the level's LEF and its Liberty at one corner agree on every signal pin and its direction, the LEF's
# supplies are pg_pin groups with a voltage_map, and every signal pin is related to them.
# PART=netlist: netlist, SPEF and one mode's SDC link and load at the slow corner, every net has parasitics and
# every endpoint is constrained.

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set part $::env(PART)
set views $::env(HANDOFF)
set key handoff_${level}_$part
set failures {}

proc fail {text} {
  puts "CHECK $::key FAIL $text"
  exit 1
}

proc need {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
  return $file
}

# Cell views
suppress_message STA 1212
set corner [expr {$part eq "views" ? $::env(CORNER) : "slow"}]
set process [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "fcc"} {
  read_lef [need $::env(BANK_HANDOFF)/fcc_bank.lef]
  read_liberty [need $::env(BANK_HANDOFF)/fcc_bank_$corner.lib]
}

if {$part eq "views"} {
  # Pins of the abstract against the timing view
  set liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : "$views/${level}_$corner.lib"}]
  read_lef [need $views/$level.lef]
  read_liberty [need $liberty]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$views/$level.lef has no macro $level"
  }
  set lef_pins [dict create]
  set supplies [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [string tolower [$mterm getSigType]]
    } else {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set cell [get_lib_cells -quiet */$level]
  if {[llength $cell] != 1} {
    fail "$liberty has [llength $cell] cells named $level"
  }
  # A bus comes with each of its bits, which are what the LEF lists
  set liberty_pins [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction ni {power ground}} {
      dict set liberty_pins [get_property $pin name] $direction
    }
  }
  foreach name [dict keys $liberty_pins] {
    if {[llength [dict keys $liberty_pins "$name\\\[*"]]} {
      dict unset liberty_pins $name
    }
  }

  # Supplies as the reader sees them
  # get_lib_pins leaves out pg_pin groups, which only the port report lists.
  sta::with_output_to_variable ports [list sta::report_lib_ports $cell [sta::cmd_scene]]
  set pg_pins [dict create]
  foreach {line name type} [regexp -all -inline -line {^ (\S+) (power|ground)$} $ports] {
    dict set pg_pins $name $type
  }
  set supply_inputs {}
  set supply_missing {}
  dict for {name type} $supplies {
    if {[dict exists $liberty_pins $name]} {
      lappend supply_inputs $name
      dict unset liberty_pins $name
    } elseif {![dict exists $pg_pins $name] || [dict get $pg_pins $name] ne $type} {
      lappend supply_missing "$name ($type)"
    }
  }
  if {[llength $supply_inputs]} {
    lappend failures "supplies [join $supply_inputs {, }] are plain inputs, not pg_pin groups"
  }
  if {[llength $supply_missing]} {
    lappend failures "LEF supplies without a pg_pin of their type: [join $supply_missing {, }]"
  }

  # Voltage names and related supplies, which the reader does not report, from the Liberty text
  # A bit of a bus takes what its bus group gives unless it has its own.
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  set voltage_maps {}
  set voltage_names [dict create]
  set related [dict create]
  set stack {}
  foreach piece [regexp -all -inline {(?:"[^"]*"|[^{};"])*[{};]} $text] {
    if {[regexp {voltage_map\s*\(\s*"?([^\s",]+)"?\s*,} $piece -> name]} {
      lappend voltage_maps $name
    }
    set group [lindex $stack end]
    foreach {match attribute value} [regexp -all -inline {(\w+)\s*:\s*"?([^\s";]+)"?} $piece] {
      if {[llength $stack] && $attribute in {related_power_pin related_ground_pin voltage_name}} {
        dict set group attributes $attribute $value
      }
    }
    if {[llength $stack]} {
      lset stack end $group
    }
    switch -- [string index $piece end] {
      "\{" {
        if {![regexp {(\w+)\s*\(([^)]*)\)\s*\{$} $piece -> kind names]} {
          fail "$liberty: unparsed group header '[string trim $piece]'"
        }
        lappend stack [dict create kind $kind names [string map {\" {}} [split $names ,]] attributes {} members {}]
      }
      "\}" {
        if {![llength $stack]} {
          fail "$liberty: unmatched \}"
        }
        set stack [lrange $stack 0 end-1]
        set kind [dict get $group kind]
        set members [dict get $group members]
        if {$kind eq "pin"} {
          foreach name [dict get $group names] {
            lappend members [string trim $name] [dict get $group attributes]
          }
        }
        if {$kind in {bus bundle}} {
          set inherited {}
          foreach {name attributes} $members {
            lappend inherited $name [dict merge [dict get $group attributes] $attributes]
          }
          set members $inherited
        }
        if {$kind eq "pg_pin" && [dict exists $group attributes voltage_name]} {
          foreach name [dict get $group names] {
            dict set voltage_names [string trim $name] [dict get $group attributes voltage_name]
          }
        }
        if {[llength $stack] && $kind in {pin bus bundle}} {
          set parent [lindex $stack end]
          dict lappend parent members {*}$members
          lset stack end $parent
        } elseif {$kind eq "cell"} {
          set related [dict merge $related $members]
        }
      }
    }
  }
  if {[llength $stack]} {
    fail "$liberty: group [dict get [lindex $stack end] kind] is never closed"
  }
  set unmapped {}
  dict for {name type} $pg_pins {
    if {![dict exists $voltage_names $name] || [dict get $voltage_names $name] ni $voltage_maps} {
      lappend unmapped $name
    }
  }
  if {[llength $unmapped]} {
    lappend failures "pg_pin [join $unmapped {, }] with no voltage_map for its voltage_name"
  }
  set power [lsort [dict keys [dict filter $pg_pins value power]]]
  set ground [lsort [dict keys [dict filter $pg_pins value ground]]]
  set unrelated {}
  foreach name [dict keys $liberty_pins] {
    if {![dict exists $related $name related_power_pin] || ![dict exists $related $name related_ground_pin] ||
        [dict get $related $name related_power_pin] ni $power || [dict get $related $name related_ground_pin] ni $ground} {
      lappend unrelated $name
    }
  }
  if {[llength $unrelated]} {
    lappend failures [format "%d signal pins without related_power_pin and related_ground_pin on a pg_pin (%s)" \
      [llength $unrelated] [join [lrange $unrelated 0 4] {, }]]
  }
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $lef_pins {
    if {![dict exists $liberty_pins $name]} {
      lappend missing $name
    } elseif {[dict get $liberty_pins $name] ne $direction} {
      lappend turned "$name ($direction in the LEF, [dict get $liberty_pins $name] in the Liberty)"
    }
  }
  dict for {name direction} $liberty_pins {
    if {![dict exists $lef_pins $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    lappend failures "[llength $missing] LEF pins not in the Liberty ([join [lrange $missing 0 4] {, }])"
  }
  if {[llength $extra]} {
    lappend failures "[llength $extra] Liberty pins not in the LEF ([join [lrange $extra 0 4] {, }])"
  }
  if {[llength $turned]} {
    lappend failures "[llength $turned] pins of another direction ([join [lrange $turned 0 2] {, }])"
  }
  if {[llength $failures]} {
    fail [join $failures {; }]
  }
  puts [format "CHECK %s PASS %s: %d signal pins agree between %s.lef and %s, each related to pg_pin %s and %s" \
    $key $corner [dict size $lef_pins] $level [file tail $liberty] [join $power {, }] [join $ground {, }]]
  exit 0
}

# Netlist, parasitics and one mode's constraints
set mode $::env(MODE)
read_verilog [need $views/$level.v]
if {[catch {link_design $level} message]} {
  fail "link_design: $message"
}
if {[catch {read_spef [need $views/$level.spef]} message]} {
  fail "read_spef: $message"
}
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "$views/${level}_$mode.sdc"}]
if {[catch {read_sdc [need $constraints]} message]} {
  fail "read_sdc: $message"
}

sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers in report_parasitic_annotation"
}

# A driver whose net reaches nothing else has nothing to annotate: the tree's dummy loads (clkload*), unread
# input ports and any cell left without loads, which are counted apart.
set floating 0
set loadless {}
set drivers [regexp -all -inline -line {^ (\S+)$} $annotation]
if {[llength $drivers] != 2 * $unannotated} {
  fail "report_parasitic_annotation counts $unannotated unannotated drivers and lists [expr {[llength $drivers] / 2}]"
}
foreach {line name} $drivers {
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] == 1} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {[llength $port] == 1} {
    set net [[sta::sta_to_db_port $port] getNet]
  } else {
    fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  if {$net eq "NULL"} {
    incr floating
  } elseif {[$net getITermCount] + [$net getBTermCount] <= 1} {
    incr floating
    if {[llength $pin] == 1} {
      lappend loadless $name
    }
  }
}
set unannotated [expr {$unannotated - $floating}]
if {$unannotated > 0} {
  lappend failures "$unannotated drivers of nets without parasitics"
}

sta::with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set unconstrained_count [llength [regexp -all -inline -line {^\s+\S+} $unconstrained]]
if {$unconstrained_count > 0} {
  lappend failures "$unconstrained_count unconstrained endpoints"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {[llength $failures]} {
  fail [join $failures {; }]
}
set note ""
if {[llength $loadless]} {
  set note "; cells driving nothing: [join $loadless {, }]"
}
puts [format "CHECK %s PASS %s: linked, every net with loads annotated (%d drivers reach nothing), every endpoint constrained; setup %.1f ps, hold %.1f ps at SS%s" \
  $key $mode $floating $setup $hold $note]
