# Top-level placement

source flow/fcc/views.tcl
source flow/checks.tcl
source flow/fcc/util.tcl
source flow/fcc/timing.tcl
read_db build/fcc/2_3_scan.odb
set block [ord::get_db_block]

# Constraints, functional mode
read_constraints $::env(FCC_SDC)
# The flow leaves test_mode and scan_en free, so that their nets get buffer trees and the paths of both
# settings are repaired.
unset_case_analysis [get_ports {test_mode scan_en}]
# Both are static at speed: scan_en switches only at the 10 ns shift clock and test_mode never, so their
# paths get ten core cycles here and are not repaired as one-cycle paths along the 1 mm row.
set_multicycle_path 10 -setup -from [get_ports {test_mode scan_en}]
set_multicycle_path 9 -hold -from [get_ports {test_mode scan_en}]

# Parasitics and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Port buffers
# buffer_ports leaves out the inputs that case analysis holds, though they switch in other modes.
buffer_ports
foreach name {test_mode scan_en} {
  insert_buffer -net [[[$block findBTerm $name] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name input_$name -net_name ${name}_buffered
}

# Global placement
# Routability mode is left off: on this sparse outline its inflation loop ran past 4,700
# iterations with the overflow stuck near 0.4. The global route estimate judges congestion.
global_placement -timing_driven -density 0.60

# Repair
# Wires over 100 um get repeaters here, with a fifth of the slew and capacitance limits in hand: the
# collection hops' links, a partition pitch long, routed longer than repair estimated and reached 400 ps
# of slew after the second ECO (runs/route-fcc-6.rst). Setup is repaired with test_mode held at 0, as
# global route does, since with it free the register file sees clk through its mux against the AXI
# budgets, a path of no mode.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
hold_test_mode 0
repair_timing -setup -skip_last_gasp
release_test_mode
move_off_partitions
join_placement_regions
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_top_supplies

# This session mixes the modes, so make place-report-fcc times each mode on its own
report_design_area

write_db build/fcc/3_place.odb
