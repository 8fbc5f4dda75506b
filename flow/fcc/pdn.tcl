# Top-level power grid: rails and M5/M6 straps for the top's cells, M7 straps over the
# partitions' M6 supply pins, and an M8/M9 mesh fed from the bumps

source flow/fcc/views.tcl
source flow/fcc/util.tcl
read_db build/fcc/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells in the strips and the west block
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 at 2.7 um and M7 at 5.4 um, half the first grid's pitches. At the first pitches the rails beside
# the relays dropped 3.8% (VDD) and 4.2% (VSS) of the supply on the second ECO's database, against a
# 2.5% share for the top (runs/route-fcc-7.rst). On the tree stage's database the own IR check read
# 2.33% and 2.57% with the first grid, 1.53% and 1.71% with M5 halved, 1.53% and 1.53% with M5 and M6,
# and 0.97% and 0.95% with all three (runs/route-fcc-8.rst). M7 carried 2% of the signal demand, and at
# these pitches M5 keeps about 85% of its tracks and M6 about 70%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 straps cross every M6 supply pin of the partitions
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

# M8/M9 mesh. M9 straps 5 um apart for each rail put three or four straps of a rail under
# every 16 um bump pad; offsets give strap centres.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 2.5

# Via arrays above M6 need wider cut pitches than pdngen's defaults: V6 cuts 45 nm apart
# (V6.S.1-2-3) and V8 cuts at 0.114 um, or the deck fails at sign-off.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins join the M7 straps above them. The first cell rows above and below
# a partition start 2.16 um from it, so the halo is half that in y: at 2.16 the top's M5 straps ended on
# those rows' rails without vias, and the rails were fed only from the channels.
define_pdn_grid -name bank -macro -cells fcc_bank -voltage_domains CORE -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

check_top_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

source flow/fcc/bumps.tcl
write_db build/fcc/2_2_pdn.odb
