set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(DLP_BUILD)
set corner $::env(DLP_CORNER)
set_thread_count 8

# One corner a session, because with both loaded the fast view takes the slow corner's
# clock-to-output and would hide hold misses at the top.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# TIMING MODEL
# The model is written in the functional mode with ideal drivers, because the stream ports'
# buffer would otherwise be counted into every arc once here and again at the top.
set ::clock_tree_built 1
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set_drive 0 [all_inputs]
write_timing_model -library_name dlp_$corner $build/views/dlp_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
# The layout views do not depend on the corner and are written with the slow one.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dlp.lef
  write_verilog $build/views/dlp.v
  write_sdc -no_timestamp $build/views/dlp_func.sdc
  file copy -force $build/6_final.spef $build/views/dlp.spef
  file copy -force $build/6_final.gds $build/views/dlp.gds
}
