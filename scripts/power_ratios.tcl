# Usage: openroad -exit scripts/power_ratios.tcl from the project's root, as run by
# scripts/power_ratios.sh, which sets DLP_DB, DLP_SPEF and DLP_CHECK_WORK and writes the
# activity files full.saif, partial.saif and idle.saif into the work folder.
set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(DLP_CHECK_WORK)
set idle_limit 15.0
set partial_limit 50.0
set minimum_annotated 99.0

# SLOW LIBRARIES
# The ratios are targets at SS 0.63 V 100 C, where leakage is highest. The SRAM views are
# typical only, and the macros are left out of the ratios.
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND PARASITICS
read_db $::env(DLP_DB)
set ::clock_tree_built 1
read_sdc flow/dlp_func.sdc
if {$::env(DLP_SPEF) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $::env(DLP_SPEF)
  set parasitics $::env(DLP_SPEF)
}

set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macros] != 9} {
  puts "FAIL power_idle_ratio: [llength $macros] SRAM macros found in $::env(DLP_DB), 9 expected"
  puts "FAIL power_partial_ratio: [llength $macros] SRAM macros found in $::env(DLP_DB), 9 expected"
  exit 1
}
set scene [sta::cmd_scene]

# The spare cells have their inputs tied low and their outputs open, so the bench's simulated
# copy leaves them out. Their pins are held at 0, which is what they do.
set spare_pins [get_pins -quiet -of_objects [get_cells -quiet spare_*] -filter "direction != internal"]

# STANDARD-CELL POWER OF EACH RUN
# Each run's activity file covers every pin of the netlist, so reading the next one replaces
# all of the previous annotation.
set failures {}
foreach run {full partial idle} {
  read_saif -scope TOP/dlp_tb/dut $work/$run.saif
  if {[llength $spare_pins]} {
    set_power_activity -pins $spare_pins -activity 0 -duty 0
  }

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    lappend failures "the annotation of the $run run cannot be read"
    continue
  }
  if {[regexp {user\s+(\d+)} $annotation -> user]} {
    incr annotated $user
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]

  # Design totals are internal, switching, leakage and total, followed by the same four for
  # each group. The macros' own rows are taken out.
  set design [lrange [sta::design_power $scene] 0 3]
  set macro {0.0 0.0 0.0 0.0}
  foreach inst $macros {
    set macro [lmap sum $macro part [sta::instance_power $inst $scene] {expr {$sum + $part}}]
  }
  set cells [lmap whole $design part $macro {expr {$whole - $part}}]
  set power($run) [lindex $cells 3]

  sta::redirect_file_begin $work/${run}_power.rpt
  puts "run $run at SS 0.63 V 100 C, database $::env(DLP_DB), parasitics $parasitics"
  puts [format "annotated pins %d of %d (%.2f%%)" $annotated [expr {$annotated + $missing}] $share]
  report_power
  report_power -instances $macros
  sta::redirect_file_end

  puts [format "power %-8s standard cells at SS %.4f mW (internal %.4f, switching %.4f, leakage %.4f), macros %.4f mW, %.2f%% of pins annotated" \
    $run [expr {1e3 * [lindex $cells 3]}] [expr {1e3 * [lindex $cells 0]}] [expr {1e3 * [lindex $cells 1]}] \
    [expr {1e3 * [lindex $cells 2]}] [expr {1e3 * [lindex $macro 3]}] $share]
  if {$share < $minimum_annotated} {
    lappend failures [format "only %.2f%% of pins annotated in the %s run" $share $run]
  }
}

# RATIOS
if {[llength $failures] == 0 && $power(full) <= 0.0} {
  lappend failures "no full-load power"
}
if {[llength $failures] != 0} {
  foreach key {power_idle_ratio power_partial_ratio} {
    puts "FAIL $key: [join $failures {, }]"
  }
  exit 1
}
set status 0
foreach {key run limit} [list power_idle_ratio idle $idle_limit power_partial_ratio partial $partial_limit] {
  set ratio [expr {100.0 * $power($run) / $power(full)}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%s %s: %.2f%%" $verdict $key $ratio]
}
exit $status
