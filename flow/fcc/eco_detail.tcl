# Routes of the top's ECO rounds: global routes without the resistance-aware layer assignment, and a detailed route
# run again where a pin has no access point
#
# The global-route stage assigns layers by resistance (flow/fcc/global_route.tcl). In the ECO rounds of
# runs/route-fcc-10.rst the same flag took 442 of the first round's 892 new nets up to M6 and M7 through the
# relays' ends and the south strip, where the routed wires leave less room than the incremental global route
# counts, and the rounds' detailed routes stopped at their tenth pass with 2,279 and 2,227 markers. The rounds of
# runs/route-fcc-9.rst, without the flag, ended with 5 and then 0. The ECO stages therefore route without it.
# flow/fcc/eco_route.tcl, which the global-route stage shares, passes it to its incremental route; the ECO stages
# source this file after it, and the flag is dropped here.
rename global_route eco_global_route_resistance
proc global_route {args} {
  eco_global_route_resistance {*}[lsearch -all -inline -not -exact $args -resistance_aware]
}

# The first ECO round of runs/route-fcc-10.rst stopped 30% into the detailed route's first pass with DRT-1231 on
# the scan enable pin of a relay flop (g_relay[1].u_relay/out_line[99]), on a net that the round had not touched.
# The wires of each net so named are destroyed, so that the router takes it from its guides, and the detailed
# route runs again, at most three times more; any other error stops the round as before. The ECO stages source
# this file after flow/fcc/eco_route.tcl, whose eco_route_changes calls detailed_route.
rename detailed_route eco_detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_detailed_route_once {*}$args} message options]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] \
      {set pin}]]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt > 3} {
      return -options $options $message
    }
    set nets {}
    foreach name $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 475 "DRT-1231 names $name, whose instance the database does not hold"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 476 "DRT-1231 names $name, which has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets [$net getName]
    }
    utl::warn FLW 477 "detailed route stopped on [llength $pins] pins without access point ([join $pins {, }]);\
      the wires of [join [lsort -unique $nets] {, }] are destroyed and the route runs again (attempt [expr {$attempt + 1}])"
  }
}
