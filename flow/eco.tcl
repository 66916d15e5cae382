source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 6_1_route
set_thread_count 12
set ::clock_tree_built 1
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set block [ord::get_db_block]
set report $build/reports
file mkdir $report

# The pins of every net, to find the nets that the changes below touch.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# PORT REGISTERS
# A register left off the mean arrival by the tree, such as departed at the end of a long
# clock wire, is hung higher up its own clock path, as in the clock tree stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set port_regs [port_path_registers]
port_arrival_report $port_regs
balance_port_registers $block $port_regs 30.0
port_arrival_report $port_regs

# REPAIR ON EXTRACTED PARASITICS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_2_eco_before.spef
read_spef -corner slow $build/6_2_eco_before.spef
read_spef -corner fast $build/6_2_eco_before.spef
timing_summary extracted
scan_repair_constraints

set port_nets {}
foreach term [$block getBTerms] {
  if {[string match scan_* [$term getName]]} {
    lappend port_nets [[$term getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]
repair_timing -setup -setup_margin 0 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message]} {
  puts "eco: hold repair stopped: $message"
}
unset_dont_touch [get_nets $port_nets]

# Only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
# The wires of every net whose pins changed are taken out and routed again.
set pins_after [net_pins $block]
set changed 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets changed"
if {[catch {global_route -end_incremental -congestion_report_file $report/6_2_congestion.rpt} message]} {
  write_db $build/6_2_congested.odb
  error "eco: incremental global route failed ($message)"
}
detailed_route -output_drc $report/6_2_eco_drc.rpt -droute_end_iter 30 -verbose 1
write_db $build/6_2_eco.odb

read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_2_eco.spef
read_spef -corner slow $build/6_2_eco.spef
read_spef -corner fast $build/6_2_eco.spef
timing_summary eco
port_arrival_report $port_regs
