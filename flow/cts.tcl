source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 4_2_scan
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set report $build/reports
file mkdir $report

proc microns {value} { expr {double($value) / $::dbu} }

# Tree nets under a root with no gate between, where a macro may hang without changing its
# enable, and every register clock pin under the root, gated or not.
proc subtree {root} {
  set nets [list $root]
  set sinks {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set gate [string match ICG* $master]
      set output [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend pending [list [$output getNet] [expr {$gated || $gate}]]
      if {!$gated && !$gate && [string match BUF* $master]} {
        lappend nets [$output getNet]
      }
    }
  }
  list $nets $sinks
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net above a chain of buffers: a root gate's output or the clock port's net.
proc buffered_source {net} {
  set driver [driver_pin $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return $net
  }
  buffered_source [[[$driver getInst] findITerm A] getNet]
}

# The platform estimates clock wires at 51 ohm/um, a lower layer than the tree uses.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the nine macros on a tree of their own, clocked well before
# the registers. Their pins leave the clock nets here and join the tree again below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK GATES
# Synthesis and the RTL's root gates give RVT clock gates, which slow down far more from the
# fast to the slow corner than the SLVT tree buffers: after the fifth pass's tree the free
# port branch, balanced at SS with SLVT delay buffers, reached its registers 132 ps after the
# mean arrival at FF (m_axis_tready into departed, hold -87.9 ps), where sign-off allows 5% of
# the period. Every clock gate takes its SLVT twin before the tree is built, so that gated and
# free branches scale alike between corners.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx1_ASAP7_75t_SL]
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to ICGx1_ASAP7_75t_SL"

# TREE
# SLVT buffers and clusters of up to 30 sinks within 60 um keep the insertion delay short,
# because the root gates see their enables against the clock before the gate.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_SL

# DELAY BUFFERS
# The builder balances the shallow branches against the gated ones with chains of its root
# buffer. On release 1.0 these chains took 0.87 mW on the free clock in every workload. A
# BUFx12 that drives only the next link of its chain gives about the delay of a BUFx4 there,
# at 1.64 against 0.49 fJ of internal energy per edge and 1.30 against 0.57 fF of input at
# TT, so every link but the last takes a BUFx4. A BUFx2 would save a little more, but it is
# some 3 ps faster per link, and on a trial the port registers' branch fell up to 45 ps behind
# the mean arrival.
set link_master [$db findMaster BUFx4_ASAP7_75t_SL]
set links 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} {
    $inst swapMaster $link_master
    incr links
  }
}
puts "cts: $links inner delay buffer links swapped to BUFx4_ASAP7_75t_SL"
detailed_placement

# WIDE LEAVES
# Leaves under a gate are not held to the cluster diameter: on the eighth pass one BUFx8 drove
# 30 output registers over 168 um of the south edge, and its far pins reached 88 ps of slew at
# TT against sign-off's 60 ps. A leaf whose registers span more than 50 um is cut by position
# along its longer side, and each further part takes a copy of the driver at its middle.
set leaf_span 50.0
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_pin $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {!$leaf || [llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$width + $height <= $leaf_span} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set parts [expr {int(ceil(($width + $height) / $leaf_span))}]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
  set source [[[$driver getInst] findITerm A] getNet]
  set master [[$driver getInst] getMaster]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} {
      break
    }
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]]] / [llength $group])}]
    set copy [odb::dbInst_create $block $master leaf_split_$split_leaves]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create $block leaf_split_net_$split_leaves]
    $branch setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $branch
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    incr split_leaves
  }
  puts [format "cts: leaf %s, %d registers over %.0f um, cut in %d" [$net getName] \
    [llength $sinks] [expr {$width + $height}] $parts]
}
global_connect
detailed_placement
puts "cts: $split_leaves driver copies for wide leaves"

# SCAN ORDER
# The scan stage ordered each chain by leaf gate before the tree existed. The builder then
# spread the flops of one gate over several leaf buffers, and on release 1.0 the shift paths
# between two leaves of one gate took 1,373 hold cells, which switch with the functional data
# in every workload. Each chain keeps its flops and its two ends. Its inner flops are grouped
# by the net above their leaf, then by the leaf, in the order in which each first appears.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  # Repair may have put repeaters on a long chain net.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc reaches {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [reaches [[$inst findITerm Y] getNet] $target]} {
      return 1
    }
  }
  return 0
}

proc chain_flops {chain} {
  set net [[[$::block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set flops {}
  while {[set iterm [scan_load $net]] ne "NULL"} {
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  if {![reaches $net [[[$::block findInst scan_out_buffer_$chain] findITerm A] getNet]]} {
    error "cts: chain $chain does not reach scan_out\[$chain\]"
  }
  return $flops
}

proc clock_parent {net} {
  set driver [driver_pin $net]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  set inst [$driver getInst]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  return [[$input getNet] getName]
}

# The clock port above a tree net.
proc clock_port {net} {
  set driver [driver_pin $net]
  if {$driver eq "NULL"} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  clock_port [$::block findNet [clock_parent $net]]
}

set chain_clocks [dict create]
for {set chain 0} {[$block findInst scan_in_buffer_$chain] ne "NULL"} {incr chain} {
  set first [lindex [chain_flops $chain] 0]
  dict set chain_clocks $chain [clock_port [[$first findITerm CLK] getNet]]
}

set leaf_changes_before 0
set leaf_changes_after 0
set relinked 0
set chain_names [dict create]
foreach chain [lsort -integer [dict keys $chain_clocks]] {
  set flops [chain_flops $chain]
  set parents [dict create]
  set leaves [dict create]
  set keyed {}
  set index 0
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    set parent [clock_parent $leaf]
    if {![dict exists $parents $parent]} {
      dict set parents $parent [dict size $parents]
    }
    if {![dict exists $leaves [$leaf getName]]} {
      dict set leaves [$leaf getName] [dict size $leaves]
    }
    lappend keyed [list $inst [dict get $parents $parent] [dict get $leaves [$leaf getName]] $index]
    incr index
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set order [concat [lrange $flops 0 0] [lmap entry $keyed { lindex $entry 0 }] [lrange $flops end end]]
  for {set position 1} {$position < [llength $order]} {incr position} {
    set previous [lindex $order [expr {$position - 1}]]
    set inst [lindex $order $position]
    set before [lindex $flops [expr {$position - 1}]]
    incr leaf_changes_before [expr {[[$before findITerm CLK] getNet] ne [[[lindex $flops $position] findITerm CLK] getNet]}]
    incr leaf_changes_after [expr {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]}]
    set input [$inst findITerm SI]
    set wanted [[$previous findITerm QN] getNet]
    if {[$input getNet] ne $wanted} {
      $input disconnect
      $input connect $wanted
      incr relinked
    }
  }
  dict set chain_names $chain [lmap inst $order { $inst getName }]
}

# Repeaters left without a load go.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]]} {
      continue
    }
    set used 0
    foreach iterm [$output getITerms] {
      incr used [$iterm isInputSignal]
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}

# The chains are traced again and must hold the new order.
set channel [open $report/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chain_clocks]] {
  set names [lmap inst [chain_flops $chain] { $inst getName }]
  if {$names ne [dict get $chain_names $chain]} {
    error "cts: chain $chain does not hold its new order"
  }
  puts $channel "chain $chain clock [dict get $chain_clocks $chain] length [llength $names] scan_in\[$chain\] -> scan_out\[$chain\]"
  foreach name $names {
    puts $channel "  $name"
  }
}
close $channel
puts "cts: $relinked scan inputs relinked, leaf changes along the chains $leaf_changes_before -> $leaf_changes_after"
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
estimate_parasitics -placement
timing_summary tree

# ROOT GATE ENABLE
# The root gates see the clock at the top of the tree, some 300 ps before the registers. The
# flop that holds them open during reset moves next to the nearest of them and takes its
# clock from the same net, so that it launches with the gates.
set gates_flop [$block findInst core_reset_sync.gates_closed_n_reg]
lassign [$gates_flop getLocation] flop_x flop_y
set nearest ""
foreach inst [$block getInsts] {
  if {![string match *_gate.gate [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {abs($gate_x - $flop_x) + abs($gate_y - $flop_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set gates_clock [$gates_flop findITerm CLK]
$gates_clock disconnect
$gates_clock connect [[$nearest findITerm CLK] getNet]
$gates_flop setLocation {*}[$nearest getLocation]
puts "cts: [$gates_flop getName] clocked beside [$nearest getName]"

# PORT BRANCH
# The stream ports are timed from the mean clock arrival at all registers, and sign-off holds
# every register on a port path within the larger of 5% of the period and 30 ps of that mean,
# at each corner. The tree builder leaves them later: after the sixth pass's tree the branches
# that carry them stood 30 to 66 ps late at SS, below chains of delay buffers. Each such branch
# is hung higher up its chain.
estimate_parasitics -placement
set port_regs [port_path_registers]
port_arrival_report $port_regs
balance_port_branches $block $port_regs
port_arrival_report $port_regs

# A register still more than 30 ps off the mean once its branch has moved, such as departed
# at the end of a long clock wire in the seventh pass (+63 ps), is hung higher up its own
# clock path, ahead of timing repair.
balance_port_registers $block $port_regs 30.0
port_arrival_report $port_regs

# SRAM BRANCHES
# Each macro stays below the root gate of its unit and takes its clock from a buffer of its
# own, hung on the tree net that makes it arrive about 100 ps before the mean of that unit's
# registers at SS. The macro's inputs need 50 ps of hold at every corner. With a lead of 50 ps,
# which shrinks to about 30 ps at FF, hold repair on the eighth pass put some 3,600 of its
# 6,900 hold buffers in front of SRAM inputs, and sign-off still found 39 join inputs short
# by up to 6.8 ps at FF. Their setup slack was 260 ps or more at SS, and the macro outputs
# gain what the inputs give up. The choice is measured and made again, with the error taken
# into the next estimate, until every macro lands within 10 ps.
set sram_lead 100.0
set tolerance 10.0
set distance_cost 0.3

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}



# Candidates of each macro: {net, arrival at its driver, distance to the pin in um}. A root
# gate's own output drives the wires to two macros at most. On a trial with the write gate all
# four join macros hung there, and the gate's output reached 213 ps of slew at FF. On another,
# the two macros that gained most took it and the other two a net below: the gate's output
# slowed the whole branch, and the four arrived 103 to 154 ps after their targets, where the
# rule below leaves them 37 to 41 ps after.
set macros_of [dict create]
foreach entry $sram_clocks {
  dict lappend macros_of [lindex $entry 1] [lindex $entry 0]
}
set branches {}
set index 0
foreach entry $sram_clocks {
  lassign $entry macro root_name
  lassign [subtree [$block findNet $root_name]] nets sinks
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [arrival $sink]}]
  }
  set target [expr {$total / [llength $sinks] - $sram_lead}]

  set pin [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set candidates {}
  foreach net $nets {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]
        && [llength [dict get $macros_of $root_name]] > 2} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] \
      [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
  }

  # The buffer stands just outside the pin edge and is legalized with the rest.
  set step [expr {round(3.0 * $dbu)}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] sram_clock_buffer_$index]
  $buffer setLocation [expr {[$macro getOrient] eq "MY" ? $pin_x + $step : $pin_x - $step}] $pin_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  [$macro findITerm clk] connect $branch
  lappend branches [dict create macro $macro root $root_name target $target buffer $buffer \
    candidates $candidates offset 25.0 arrival 0.0]
  incr index
}
global_connect
detailed_placement

for {set round 0} {$round < 6} {incr round} {
  set settled 1
  set updated {}
  foreach branch $branches {
    set wanted [expr {[dict get $branch target] - [dict get $branch offset]}]
    set best ""
    set best_cost 1e9
    foreach candidate [dict get $branch candidates] {
      lassign $candidate net driver_arrival distance
      set cost [expr {abs($driver_arrival - $wanted) + $distance_cost * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    set input [[dict get $branch buffer] findITerm A]
    $input disconnect
    $input connect $best
    dict set branch net [$best getName]
    lappend updated $branch
  }
  set branches $updated
  estimate_parasitics -placement

  set updated {}
  foreach branch $branches {
    set reached [arrival "[[dict get $branch macro] getName]/clk"]
    set error [expr {$reached - [dict get $branch target]}]
    dict set branch arrival $reached
    if {abs($error) > $tolerance} {
      set settled 0
      dict set branch offset [expr {[dict get $branch offset] + $error}]
    }
    lappend updated $branch
  }
  set branches $updated
  if {$settled} {
    break
  }
}


# Each macro must still be clocked through buffers only from the root gate of its unit.
set report_file [open $report/5_cts_sram_clocks.txt w]
foreach branch $branches {
  set source [buffered_source [[[dict get $branch macro] findITerm clk] getNet]]
  if {[$source getName] ne [dict get $branch root]} {
    error "cts: [[dict get $branch macro] getName] is clocked from [$source getName]"
  }
  puts $report_file [format "%s: root %s, target %.1f ps, arrival %.1f ps, hung on %s" \
    [[dict get $branch macro] getName] [dict get $branch root] [dict get $branch target] \
    [dict get $branch arrival] [dict get $branch net]]
}
close $report_file

# TIMING REPAIR
scan_repair_constraints
estimate_parasitics -placement
timing_summary branches
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -hold -setup_margin 10 -hold_margin 15 -repair_tns 100 -verbose
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
repair_timing -setup -setup_margin 10 -repair_tns 100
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
port_arrival_report [port_path_registers]
