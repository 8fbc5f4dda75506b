# Top-level detailed route

source flow/fcc/corners.tcl
source flow/fcc/util.tcl
set top $::env(FCC_DIR)
read_db $top/5_1_grt.odb

# Detailed route
# Signals and the clock stay on M2 to M7, as in the global route. The partition's route was down to
# its last four markers by the fifth pass and spent the rest of its 64 passes on them, so the top
# stops after 20 and leaves what remains to the ECO stage and the record.
file mkdir $top/reports
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 20 -output_drc $top/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
report_step "detailed route"

set file [open $top/reports/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations} {
  utl::warn FLW 430 "$violations routing violations remain, listed in $top/reports/5_2_route_drc.rpt"
}

check_antennas -report_file $top/reports/5_2_antennas.rpt
check_top_supplies
report_design_area

write_db $top/5_2_route.odb
