# Constraints of the top after placement, functional mode with the test controls free

# A partition output without timing arcs leaves what it feeds unconstrained. Until the partition's
# views time its scan outputs, only endpoints fed by nothing else pass, with a warning.
proc untimed_partition_output {pin} {
  set starts [get_fanin -to $pin -startpoints_only]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [llength [get_timing_edges -to $start]]} {
      return 0
    }
  }
  return 1
}

proc read_flow_constraints {} {
  set sdc $::env(FCC_SDC)
  tee -quiet -variable log [list read_sdc $sdc]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
    utl::error FLW 420 "$sdc: $line"
  }

  # The flow leaves test_mode and scan_en free, so that the paths of every mode are checked here
  # and repaired.
  unset_case_analysis [get_ports {test_mode scan_en}]
  tee -quiet -variable log {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
      -generated_clocks
  }
  set findings {}
  set waiting {}
  foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      set heading $text
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [untimed_partition_output $pin]} {
        lappend waiting $name
      } else {
        lappend findings "$heading $name"
      }
    } elseif {[string trim $line] ne ""} {
      lappend findings $line
    }
  }
  if {[llength $findings]} {
    utl::error FLW 421 "$sdc: [llength $findings] findings, first [lrange $findings 0 4]"
  }
  if {[llength $waiting]} {
    utl::warn FLW 422 "[llength $waiting] endpoints are fed only by partition outputs without timing arcs: [lrange $waiting 0 2]"
  }

  # test_mode is held in every mode of sign-off, so no path from it is timed. scan_en changes only
  # at the shift clock's period, ten core periods, so only its hold is timed here.
  set_false_path -from [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]

  # In test mode the clock mux puts the register file on clk, and each test mode's constraints declare no
  # axi_clk: the register ports and axi_rst_n take the test pins' budget against clk's mean arrival
  # (constraints/fcc_ports.sdc). Judged against axi_clk, whose reference register no longer sees it, hold
  # repair delayed every register input by about 600 ps, which sign-off's capture mode then missed as setup
  # (runs/route-fcc-4.rst). OpenSTA can't remove an input delay that has a reference pin, so the test budgets
  # are added here for good, and hold_test_mode puts the paths from axi_clk aside while test_mode is 1. Outside
  # test mode they ask what each test mode asks, since the register file's clock reaches the same tree point.
  foreach name {core test_budget axi_inputs axi_outputs} {
    if {![info exists ::$name]} {
      utl::error FLW 424 "$sdc leaves no $name for the register ports' test budgets"
    }
  }
  set inputs [concat $::axi_inputs [get_ports axi_rst_n]]
  set_input_delay {*}$::core -max $::test_budget -add_delay $inputs
  set_input_delay {*}$::core -min 0 -add_delay $inputs
  set_output_delay {*}$::core -max $::test_budget -add_delay $::axi_outputs
  set_output_delay {*}$::core -min 0 -add_delay $::axi_outputs
}

# Clock buffers stay as balanced: repair may neither resize nor bypass them. The clock gates and
# the register file's mux stay free, because the resizer cannot buffer a net that reaches a cell
# it must not touch (RSZ-3006), and the gates are kept out of swaps by their dont_use.
proc keep_clock_network {} {
  set block [ord::get_db_block]
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [sta::sta_to_db_pin $pin] 1
  }
  set seen [dict create]
  set kept 0
  set nets [lmap port {clk axi_clk tck} {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [dict exists $sinks $iterm]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*}
  utl::info FLW 423 "$kept clock buffers kept as they are"
}

# Repair with test_mode at each value in turn: with it free, the register file's flops would see
# clk and axi_clk at once, and the timer would pair them through the mux. Inputs need the most
# hold delay, because their budgets count from the mean clock arrival and the 5% derates apply
# to all of the insertion delay without common path credit. Hold is therefore repaired with the kit's hold
# buffers alone (HB*, which the platform bars with the other small cells): HB4xp67 gives about
# 50 ps for 0.1 um2 at the slow corner, twice a BUFx2.
proc repair_modes {hold_margin} {
  foreach value {0 1} {
    hold_test_mode $value
    repair_timing -setup -skip_last_gasp
    set_dont_use [get_lib_cells BUF*]
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    unset_dont_use [get_lib_cells BUF*]
  }
  release_test_mode
}

# In test mode the tester drives the resets through their bypass in step with clk, so their functional
# bounds give way to their input delays. rst_n is held in capture and timed only at the shift rate, so
# here its setup gets the shift clock's ten cycles while its hold stays at the capture edge. The
# functional bounds come back with the crossings when test_mode is released.
proc hold_test_mode {value} {
  set_case_analysis $value [get_ports test_mode]
  unset_path_exceptions -from [get_clocks axi_clk]
  unset_path_exceptions -to [get_clocks axi_clk]
  if {$value} {
    # No register is on axi_clk in test mode: it launches and captures only the register ports' functional
    # budgets, which the test budgets of read_flow_constraints replace.
    set_false_path -from [get_clocks axi_clk]
    set_false_path -to [get_clocks axi_clk]
    unset_path_exceptions -from [get_ports {rst_n axi_rst_n}]
    set_multicycle_path 10 -setup -from [get_ports rst_n]
    set_multicycle_path 9 -hold -from [get_ports rst_n]
  }
}

proc release_test_mode {} {
  unset_case_analysis [get_ports test_mode]
  unset_path_exceptions -from [get_clocks axi_clk]
  unset_path_exceptions -to [get_clocks axi_clk]
  unset_path_exceptions -from [get_ports rst_n]
  uplevel #0 {
    set functional 1
    source constraints/fcc_crossings.sdc
  }
}

proc report_modes {file} {
  set report [open $file w]
  close $report
  foreach value {0 1} {
    hold_test_mode $value
    set report [open $file a]
    puts $report "test_mode $value"
    close $report
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay min -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $file
  }
  release_test_mode
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
