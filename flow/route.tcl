source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 5_cts
set ::clock_tree_built 1
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set block [ord::get_db_block]
set report $build/reports
file mkdir $report

# GLOBAL ROUTE
# M1 is left to the cell pins, as in placement. M2 and M3 also reach every pin, and with a
# quarter of each layer held back the detailed router's first pass left 22,000 violations,
# nearly all of them there. Half of M2 and 40% of M3 are now held back, so that long nets
# climb to M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
pin_access

# The router's own overflow count is the check: without -allow_congestion it stops on any
# overflow left after its iterations, and the database is written for a look at the map.
# The congestion report can also list a marker from the two-dimensional stage while the
# layer table shows none (a clock delay net in one tile, "Layer -", in the fifth pass); such
# markers are counted and printed, not judged.
if {[catch {global_route -congestion_iterations 50 \
    -congestion_report_file $report/6_1_congestion.rpt -verbose} message]} {
  write_db $build/6_1_congested.odb
  error "route: global route left overflow ($message), see $report/6_1_congestion.rpt"
}

proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
puts "route: [count_markers $report/6_1_congestion.rpt] markers in the congestion report"
puts "route: global route without overflow"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
timing_summary global_route
scan_repair_constraints

# A scan port net runs from its port buffer to the pin within one routing tile, where
# repair cannot rebuild its route (RSZ-0074). These nets are left as they are.
set port_nets {}
foreach term [$block getBTerms] {
  if {[string match scan_* [$term getName]]} {
    lappend port_nets [[$term getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Hold repair stalls here after about 1,500 buffers, adding one buffer a pass without gain,
# so the buffers are capped at 1% of the instances. Reaching the cap is an error (RSZ-0060)
# that must not stop the run.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 1 -verbose} message]} {
  puts "route: hold repair stopped: $message"
}

# With scan_en free, repair_timing does not see the functional clock gating checks: on the ninth
# pass it found no setup violation here while 21 gate enables missed by up to 21.4 ps. Setup is
# repaired once more in the functional mode.
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
check_placement -verbose

# Decap goes in after repair, so that its buffers keep their places, and before the routes
# that the detailed router starts from.
source $::env(DLP_ROOT)/flow/decap.tcl

# The routes are made again from scratch. Incremental global routing stopped on the sixth
# pass's first hold buffer with an edge usage of 65507 in one tile (GRT-0228), a count that had
# gone below zero.
if {[catch {global_route -congestion_iterations 50 \
    -congestion_report_file $report/6_1_congestion_repair.rpt} message]} {
  write_db $build/6_1_congested.odb
  error "route: repair left overflow ($message), see $report/6_1_congestion_repair.rpt"
}
unset_dont_touch [get_nets $port_nets]
puts "route: [count_markers $report/6_1_congestion_repair.rpt] markers after repair"

read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
estimate_parasitics -global_routing
timing_summary repaired
write_db $build/6_0_global_route.odb
