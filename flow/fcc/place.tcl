# Top-level placement

source flow/fcc/views.tcl
source flow/checks.tcl
source flow/fcc/util.tcl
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
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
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
