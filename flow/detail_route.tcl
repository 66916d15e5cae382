source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 6_0_global_route
set_thread_count 14
set ::clock_tree_built 1
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set report $build/reports
file mkdir $report

# DETAILED ROUTE
# The router's last pass is DLP_ROUTE_ITERATIONS (30 unless set; passes count from 0), so that
# a run which does not converge still leaves a database with its violations listed. On the
# seventh pass the first pass took 34 minutes and left 25,425 violations, and each later pass
# took 30 to 50 minutes, so a layout that must reach sign-off within a working day stops early.
set iterations [expr {[info exists ::env(DLP_ROUTE_ITERATIONS)] ? $::env(DLP_ROUTE_ITERATIONS) : 30}]
detailed_route -output_drc $report/6_1_route_drc.rpt -output_maze $build/6_1_maze.log \
  -drc_report_iter_step 10 -droute_end_iter $iterations -verbose 1
write_db $build/6_1_route.odb

proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
puts "route: [count_markers $report/6_1_route_drc.rpt] violations after the last detailed routing pass"
