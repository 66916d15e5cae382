source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 5_1_tree
set ::clock_tree_built 1
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set report $build/reports
file mkdir $report

# TIMING REPAIR
scan_repair_constraints
estimate_parasitics -placement
timing_summary branches
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -hold -setup_margin 10 -hold_margin 15 -repair_tns 100 -verbose
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
repair_timing -setup -setup_margin 10 -repair_tns 100
source $::env(DLP_ROOT)/flow/leakage.tcl
timing_summary leakage
detailed_placement
check_placement -verbose
write_db $build/5_cts.odb

# REPORTS
# Slack is reported in the functional mode as the SDC states it.
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
estimate_parasitics -placement
timing_summary cts
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report/5_cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report/5_cts_hold.rpt
report_clock_skew > $report/5_cts_skew.rpt
port_arrival_report [concat [port_path_registers] [scan_port_registers]]
