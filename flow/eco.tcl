source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 6_1_route
set_thread_count 14
set ::clock_tree_built 1
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set block [ord::get_db_block]
set report $build/reports
file mkdir $report

# The pins of every net, to find the nets that the changes below touch.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
# Each cell's master and place, to tell the cells that repair resized or moved.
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

# A null ECO (DLP_ECO_NULL=1) makes no edit, so that its route shows what the incremental
# steps alone do to the routed database.
set null_eco [expr {[info exists ::env(DLP_ECO_NULL)] && $::env(DLP_ECO_NULL)}]
# Registers on port paths, reported before and after the repairs
set port_regs [concat [port_path_registers] [scan_port_registers]]
set clock_pins_before [dict create]
dict for {name pins} $pins_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    dict set clock_pins_before $name $pins
  }
}

# EXTRACTED PARASITICS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
# The port budgets count from the register clock pin nearest the mean arrival, chosen when the
# constraints are read, so they are read again on every extraction. Read before it, on the tenth
# pass, they put setup at +10.7 ps where finishing read -7.5 ps on the same wires.
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef -corner slow $::build/$name.spef
  read_spef -corner fast $::build/$name.spef
  read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
}
extract_and_read 6_2_eco_before
timing_summary extracted
port_arrival_report $port_regs

# REPAIR ON EXTRACTED PARASITICS
# The clock tree stage builds every clock net, the port branch among them, and this stage
# changes none: only signal nets are repaired here.
scan_repair_constraints

set port_nets {}
foreach term [$block getBTerms] {
  if {[string match scan_* [$term getName]]} {
    lappend port_nets [[$term getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]

proc repair_step {args} {
  if {[catch {{*}$args} message]} {
    puts "eco: [lrange $args 0 1] stopped: $message"
  }
}
# Slew first: the seventh pass's routed database had 313 pins over the library's 320 ps at
# SS with nothing repaired after routing.
if {!$null_eco} {
  repair_step repair_design -slew_margin 20 -cap_margin 10
  repair_step repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_step repair_timing -hold -hold_margin 5 -max_buffer_percent 1
}
unset_dont_touch [get_nets $port_nets]

# With scan_en free, repair_timing does not see the functional clock gating checks, so setup is
# repaired once more in the functional mode.
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
if {!$null_eco} {
  repair_step repair_timing -setup -setup_margin 5 -repair_tns 100
}

# A repair stopped by GRT-0703 can leave a removed buffer in the block with no pin connected
# (hold4016 on the release 1.1 run, caught by sign-off's structure check).
set orphans 0
foreach inst [$block getInsts] {
  set signal_pins 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    incr signal_pins
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  if {$signal_pins > 0 && $connected == 0} {
    odb::dbInst_destroy $inst
    incr orphans
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: $orphans cells without any signal connection removed"

# Only the new and resized cells move. A resized cell kept its name, so it is told apart by
# its master: locked in place, a cell that grew overlapped its neighbors in a trial on the
# seventh pass.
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

# No clock net may change here: each keeps its pins, its driver keeps its cell and place, and
# no new one appears.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  if {![dict exists $clock_pins_before $name] || [dict get $clock_pins_before $name] ne $pins} {
    error "eco: clock net $name changed"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
      error "eco: clock driver [$inst getName] resized or moved"
    }
  }
}
if {$clock_nets != [dict size $clock_pins_before]} {
  error "eco: [dict size $clock_pins_before] clock nets before the repairs, $clock_nets after"
}
puts "eco: $clock_nets clock nets, none changed"

# ROUTING
# The wires of every net whose pins changed, or that reaches a cell which was resized or
# moved, are taken out and routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
# Extraction rewrote every wire in order and dropped the router's patches, and the router
# took what was left for over a million violations (the null ECO on the eighth pass). The
# unchanged nets therefore take their wires again from the routed database, read a second
# time, which gives them back bit for bit.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/6_1_route.odb
set routed_block [[$routed getChip] getBlock]
set pins_after [net_pins $block]
set changed 0
set restored 0
dict for {name pins} $pins_after {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins \
      && ![dict exists $touched $name]} {
    set source [$routed_block findNet $name]
    if {$source ne "NULL" && [$source getWire] ne "NULL"} {
      [odb::dbWire_create $net] append [$source getWire]
      incr restored
    }
    continue
  }
  incr changed
}
odb::dbDatabase_destroy $routed
puts "eco: $changed nets changed, $restored wires restored from the routed database"

# The router's first pass routes every net again. The tree's nets carry a double-spacing rule,
# which the main route tapers to the default at the pins, and on the ninth pass the ECO route
# did not: 1,150 of them left 2,919 M1 and M2 spacing markers against the rails. The ECO route
# therefore uses the default rule on every net.
set tapered 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr tapered
  }
}
puts "eco: $tapered nets routed with the default rule"
if {[catch {global_route -end_incremental -congestion_report_file $report/6_2_congestion.rpt} message]} {
  write_db $build/6_2_congested.odb
  error "eco: incremental global route failed ($message)"
}
# As in the detailed routing stage, the last pass is settable (DLP_ECO_ROUTE_ITERATIONS, 30
# unless set), so that a route that does not converge still leaves a database.
set iterations [expr {[info exists ::env(DLP_ECO_ROUTE_ITERATIONS)] ? $::env(DLP_ECO_ROUTE_ITERATIONS) : 30}]
detailed_route -output_drc $report/6_2_eco_drc.rpt -droute_end_iter $iterations -verbose 1
write_db $build/6_2_eco.odb

extract_and_read 6_2_eco
timing_summary eco
port_arrival_report $port_regs
