# Hand-off views of one level read back as an integrator reads them
#
# PART=views: the level's LEF and its Liberty at one corner agree on every signal pin and its direction.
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
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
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

  # write_timing_model gives the supplies as plain inputs without capacitance, not as pg_pin groups
  set supply_inputs {}
  foreach name $supplies {
    if {[dict exists $liberty_pins $name]} {
      lappend supply_inputs $name
      dict unset liberty_pins $name
    }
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
  set note ""
  if {[llength $supply_inputs]} {
    set note "; supplies [join $supply_inputs {, }] are plain inputs in the Liberty"
  }
  puts [format "CHECK %s PASS %s: %d signal pins agree between %s.lef and %s%s" $key $corner [dict size $lef_pins] \
    $level [file tail $liberty] $note]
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
