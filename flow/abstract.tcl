# Abstract views of a hardened level: Liberty at one corner and, if asked for, the LEF
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# Cell views at one corner
# With several corners loaded, the fast view would get the slow corner's clock to output.
set process [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(BLOCK_LIBERTY)]} {
  read_liberty $::env(BLOCK_LIBERTY)
}

read_db $::env(DATABASE)
read_sdc $::env(CONSTRAINTS)

# Parasitics
# A routed database has its extracted SPEF beside it and a built clock tree, whose latency the views must carry.
set spef [file rootname $::env(DATABASE)].spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Views
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(CORNER) -cell_name $name $::env(LIBERTY)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
