source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 6_3_eco_hold
set ::clock_tree_built 1
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set report $build/reports
file mkdir $report

# ROUTED TIMING
# Threshold-voltage swaps here, after routing, left the 14 swapped cells of the ninth pass open in
# the GDS (36 nets that sign-off's layout trace found unconnected), although the kit's LEF pins
# of the three flavors are the same. The setup residue is repaired before routing instead.
# The constraints are read again after the wires, since the port budgets count from the clock
# pin nearest the mean arrival at the time they are read.
read_spef -corner slow $build/6_3_eco_hold.spef
read_spef -corner fast $build/6_3_eco_hold.spef
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
timing_summary routed

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the
# wires. Each threshold flavor needs its own, to continue the implant of its neighbors.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# EXTRACTED TIMING
# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
timing_summary final
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report/6_final_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report/6_final_hold.rpt
report_clock_skew > $report/6_final_skew.rpt

# PICTURE
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report/final.png
