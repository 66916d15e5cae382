source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 6_2_eco
set_thread_count 14
set ::clock_tree_built 1
set block [ord::get_db_block]
set report $build/reports
file mkdir $report

# ROUTED TIMING
# The ECO stage repairs hold on wires that moved clock pins and new buffers do not have yet.
# On the thirteenth pass its route left 18 deframer inputs (s_axis_tdata into parser.port_data)
# up to 4.8 ps short of hold at FF on the stage's own extraction. This stage repairs what the
# routed wires show, on the ECO stage's extraction, and routes only the nets that it changes.
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
read_spef -corner slow $build/6_2_eco.spef
read_spef -corner fast $build/6_2_eco.spef
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
timing_summary routed

proc cell_state {inst} {
  concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# HOLD REPAIR
# Both modes, with the scan enable free, as in the ECO stage. The margin covers the 0.5 ps by
# which sign-off's extraction read hold worse than the flow's on build/pass12b, with room.
scan_repair_constraints
set port_nets {}
foreach term [$block getBTerms] {
  if {[string match scan_* [$term getName]]} {
    lappend port_nets [[$term getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
unset_dont_touch [get_nets $port_nets]
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Only the nets of new or moved cells lose their wires.
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name value} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report/6_3_congestion.rpt
detailed_route -output_drc $report/6_3_eco_hold_drc.rpt -droute_end_iter 30 -verbose 1
write_db $build/6_3_eco_hold.odb

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_eco_hold.spef
read_spef -corner slow $build/6_3_eco_hold.spef
read_spef -corner fast $build/6_3_eco_hold.spef
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
timing_summary eco_hold
report_checks -scenes fast -path_delay min -group_path_count 20 -format end > $report/6_3_hold_end.rpt
