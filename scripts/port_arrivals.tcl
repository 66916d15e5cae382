# Usage: env DLP_DB=<database> DLP_SPEF=<parasitics> DLP_CORNER=SS|TT|FF openroad -no_init -exit
# scripts/port_arrivals.tcl from the project's root. Reports the clock arrival at every register on
# a stream or scan port path against the mean arrival at all registers, with one corner loaded as
# sign-off loads it. Fails when a figure cannot be read.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(DLP_CORNER)
if {$corner ni {SS TT FF}} {
  error "port_arrivals: corner $corner is not one of SS, TT, FF"
}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty [expr {[file exists $sequential] ? $sequential : "$sequential.gz"}]
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_db $::env(DLP_DB)
read_spef $::env(DLP_SPEF)
set ::clock_tree_built 1
read_sdc flow/dlp_func.sdc
source flow/stage.tcl

# ARRIVALS
source /opt/signoff/sdc.tcl
set registers [lsort -unique [concat [port_path_registers] [scan_port_registers]]]
if {![llength $registers]} {
  error "port_arrivals: no register on a port path"
}
set mean [mean_clock_arrival clk]
set worst 0.0
set worst_name ""
set low 1e9
set high -1e9
foreach register $registers {
  set vertex [lindex [[get_pins $register/CLK] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  set offset [expr {[sta::time_sta_ui [lindex [dict values [dict get $found clk]] 0]] - $mean}]
  set low [expr {min($low, $offset)}]
  set high [expr {max($high, $offset)}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $register
  }
}
puts [format "port arrivals %s: %d registers, mean of all registers %.1f ps, from %+.1f to %+.1f ps, worst %+.1f ps at %s" \
  $corner [llength $registers] $mean $low $high $worst $worst_name]
