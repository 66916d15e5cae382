source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 6_final
set ::clock_tree_built 1
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set block [ord::get_db_block]
set eco_build $::env(DLP_ECO_BUILD)
set report $eco_build/reports
file mkdir $report

# The pins of every signal net, to tell the nets that the patch changes
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
set pins_before [net_pins $block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is a [[$inst getMaster] getName], not $pattern"
  }
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  puts "eco: [$inst getName]/$pin from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# ACKNOWLEDGE
# The mended acknowledge loads request_synced && (acknowledge || take). The counts_taken register
# already loads exactly that function of itself, so the acknowledge takes its next state, and the
# gates that read counts_taken read the acknowledge instead. counts_taken then feeds only its scan
# successor and stays in place as a copy of the acknowledge.
set acknowledge [find_inst config_cdc.acknowledge_reg]
set counts_taken [find_inst config_cdc.counts_taken_reg]
set acknowledge_n [pin_net $acknowledge QN]
set counts_taken_n [pin_net $counts_taken QN]
set next_state [pin_net $counts_taken D]
expect_master [driver $next_state] AO21*
move_pin $acknowledge D $next_state
foreach iterm [$counts_taken_n getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$inst eq $counts_taken || $pin eq "SI"} {
    continue
  }
  move_pin $inst $pin $acknowledge_n
}

# CONFIGURATION VALID
# cfg_valid loads (!rst && (cfg_valid || acknowledge)) || take. The gate in front of its D
# computes (!rst && cfg_valid) || take, and a spare NAND2 of the two registers' inverted
# outputs gives it cfg_valid || acknowledge.
set valid [find_inst config_cdc.cfg_valid_reg]
set valid_n [pin_net $valid QN]
set valid_gate [driver [pin_net $valid D]]
expect_master $valid_gate AO21*
expect_master [driver [pin_net $valid_gate A2]] INV*
expect_master [driver [pin_net [driver [pin_net $valid_gate A2]] A]] SDFH*

# The spare NAND2 nearest to the three pins that it joins
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set targets [concat [centre $valid] [centre $acknowledge] [centre $valid_gate]]
set spare ""
set spare_distance 0
foreach inst [$block getInsts] {
  if {![string match spare_*_nand2_* [$inst getName]] || [[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  lassign [centre $inst] x y
  set distance 0
  foreach {target_x target_y} $targets {
    set distance [expr {$distance + abs($x - $target_x) + abs($y - $target_y)}]
  }
  if {$spare eq "" || $distance < $spare_distance} {
    set spare $inst
    set spare_distance $distance
  }
}
if {$spare eq ""} {
  error "eco: no free spare NAND2"
}
puts "eco: [$spare getName] at [lmap value [centre $spare] { expr {$value / 1000.0} }] takes cfg_valid || acknowledge"

# A spare and its tie net are dont_touch, which odb honours on connect.
set tie_net [pin_net $spare A]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
move_pin $spare A $valid_n
move_pin $spare B $acknowledge_n
$tie_net setDoNotTouch 1
set hold_net [odb::dbNet_create $block config_cdc.valid_or_acknowledge]
[$spare findITerm Y] connect $hold_net
move_pin $valid_gate A2 $hold_net
$spare setDoNotTouch 1
set channel [open $report/spares_taken.txt w]
puts $channel [$spare getName]
close $channel

# ROUTING
# Only the nets whose pins changed lose their wires.
set pins_after [net_pins $block]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [llength $changed] nets routed again: [lsort $changed]"
global_route -end_incremental -congestion_report_file $report/eco_congestion.rpt
detailed_route -output_drc $report/eco_drc.rpt -droute_end_iter 30 -verbose 1
global_connect
check_placement -verbose

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v

# EXTRACTED TIMING
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_final.spef
read_spef -corner slow $eco_build/6_final.spef
read_spef -corner fast $eco_build/6_final.spef
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
timing_summary final
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report/eco_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report/eco_hold.rpt
file delete $report/eco_patch_paths.rpt
foreach inst [list $acknowledge $valid] {
  set pin [get_pins [$inst getName]/D]
  report_checks -scenes slow -path_delay max -to $pin -format full >> $report/eco_patch_paths.rpt
  report_checks -scenes fast -path_delay min -to $pin -format full >> $report/eco_patch_paths.rpt
}

# PICTURE
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report/final.png
