source $::env(DLP_ROOT)/flow/session.tcl
source $::env(DLP_ROOT)/flow/stage.tcl
read_stage 4_3_spares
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

# PORT REGISTERS
# The stream port registers get a branch of their own along the south edge, built below
# once the rest of the tree stands, so they leave the clock nets here. Each is clocked by
# the clock port or by a gate on the port's net. A gate that serves only port registers
# leaves with them and becomes one of that branch's leaf gates.
set port_regs [port_path_registers]
set port_sources [dict create]
foreach name $port_regs {
  set pin [[$block findInst $name] findITerm CLK]
  set driver [driver_pin [$pin getNet]]
  if {$driver eq "NULL"} {
    dict set port_sources $name free
  } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]
      && [driver_pin [[[$driver getInst] findITerm CLK] getNet]] eq "NULL"} {
    dict set port_sources $name [[$driver getInst] getName]
  } else {
    error "cts: port register $name is clocked through [[$driver getInst] getName]"
  }
  $pin disconnect
}
set port_gates [dict create]
foreach source [lsort -unique [dict values $port_sources]] {
  if {$source eq "free"} {
    continue
  }
  set gate [$block findInst $source]
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads} {
    error "cts: gate $source serves port registers and [expr {$loads}] other loads"
  }
  [$gate findITerm CLK] disconnect
  dict set port_gates $source $gate
}
puts "cts: [llength $port_regs] port registers and [dict size $port_gates] gates off the tree"

# CLOCK GATES
# Synthesis and the RTL's root gates give RVT clock gates, which slow down far more from the
# fast to the slow corner than LVT or SLVT tree buffers: after the fifth pass's tree the free
# port branch, balanced at SS with delay buffers, reached its registers 132 ps after the
# mean arrival at FF (m_axis_tready into departed, hold -87.9 ps), where sign-off allows 5% of
# the period. Every clock gate takes its SLVT twin before the tree is built, so that gated and
# free branches scale alike between corners.
# At SS 100 C the SLVT tree leaked 1.15 mW, more than half of the design's standard-cell leakage,
# and its leaf buffers half of that, so the leaf buffers take their LVT twin once the tree
# stands. An all-LVT tree put the array's free branch 63 ps behind its gated leaves and cost
# 30 ps of setup on the accumulators, and LVT gates alone 15 ps.
set clock_vt SL
set leaf_vt L
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx1_ASAP7_75t_$clock_vt]
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to ICGx1_ASAP7_75t_$clock_vt"

# TREE
# Clusters of up to 30 sinks within 60 um keep the insertion delay short, because the root
# gates see their enables against the clock before the gate.
set clock_buffers [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt]
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_$clock_vt

# DELAY BUFFERS
# The builder balances the shallow branches against the gated ones with chains of its root
# buffer. On release 1.0 these chains took 0.87 mW on the free clock in every workload. A
# BUFx12 that drives only the next link of its chain gives about the delay of a BUFx4 there,
# at 1.64 against 0.49 fJ of internal energy per edge and 1.30 against 0.57 fF of input at
# TT, so every link but the last takes a BUFx4. A BUFx2 would save a little more, but it is
# some 3 ps faster per link, and on a trial the port registers' branch fell up to 45 ps behind
# the mean arrival.
set link_master [$db findMaster BUFx4_ASAP7_75t_$clock_vt]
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
puts "cts: $links inner delay buffer links swapped to BUFx4_ASAP7_75t_$clock_vt"

# LEAF BUFFERS
# Buffers that drive only registers, macros and leaf gates
set leaf_buffers 0
foreach inst [$block getInsts] {
  if {![regexp "^(BUF.*_ASAP7_75t_)$clock_vt\$" [[$inst getMaster] getName] -> base]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 1
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    $inst swapMaster [$db findMaster $base$leaf_vt]
    incr leaf_buffers
  }
}
if {$leaf_buffers == 0} {
  error "cts: no leaf buffer found on a clock net"
}
puts "cts: $leaf_buffers leaf buffers swapped to their LVT twin"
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

# PORT BRANCH
# The port registers lie in the bottom rows of the core, deframer registers from the west
# corner and output registers east of them. A trunk of four levels runs along the edge from
# its middle and ends in sixteen segments of equal width. Each segment's registers take one
# leaf cell for each of their clock sources: a buffer for the free clock, and for a gate a
# copy of it with the same enable and test pins. Every register thus sees the same trunk
# and one leaf. A port register more than 10 um north of the edge rows, such as the reset
# flop of the deframer port, gets a leaf buffer beside it, hung on the trunk net that
# brings it nearest the rest.
set edge_y [tcl::mathfunc::min {*}[lmap name $port_regs { lindex [[$block findInst $name] getLocation] 1 }]]
set edge_regs {}
set inner_regs {}
foreach name $port_regs {
  lassign [[$block findInst $name] getLocation] x y
  if {[microns [expr {$y - $edge_y}]] > 10.0} {
    lappend inner_regs $name
  } else {
    lappend edge_regs [list $name $x]
  }
}
set edge_x0 [tcl::mathfunc::min {*}[lmap entry $edge_regs { lindex $entry 1 }]]
set edge_x1 [tcl::mathfunc::max {*}[lmap entry $edge_regs { lindex $entry 1 }]]
set trunk_levels 4
set segments [expr {1 << $trunk_levels}]
set segment_width [expr {double($edge_x1 - $edge_x0 + 1) / $segments}]
set leaf_y [expr {$edge_y + round(2.5 * $dbu)}]
set trunk_y [expr {$edge_y + round(5.0 * $dbu)}]
set trunk_masters [list BUFx12_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt \
  BUFx8_ASAP7_75t_$clock_vt]

proc port_cell {master name x y input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] connect $input
  [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] connect $output
  return $inst
}

# A net never takes a cell's name. A parasitics node NET:N whose NET is also a cell's name is
# read as a pin of that cell and its wire is lost (STA-1652 on the first release 1.2 attempt,
# on every free-clock leaf of the branch).
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Trunk: level k has 2^k buffers at the middles of 2^k equal parts of the edge.
set port_root_net [clock_net port_clock_root_net]
set port_cells {}
set level_nets [list [list $port_root_net]]
for {set level 0} {$level < $trunk_levels} {incr level} {
  set parts [expr {1 << $level}]
  set nets {}
  for {set part 0} {$part < $parts} {incr part} {
    set x [expr {$edge_x0 + ($part + 0.5) * ($edge_x1 - $edge_x0) / $parts}]
    set input [lindex $level_nets end [expr {$part / 2}]]
    set output [clock_net port_clock_trunk_${level}_$part]
    lappend port_cells [port_cell [lindex $trunk_masters $level] port_clock_buffer_${level}_$part \
      $x $trunk_y $input $output]
    lappend nets $output
  }
  lappend level_nets $nets
}
set trunk_nets [concat {*}[lrange $level_nets 1 end]]
set last_level [lindex $level_nets end]

# Leaves: one cell per segment and clock source.
set segment_regs [dict create]
foreach entry $edge_regs {
  lassign $entry name x
  set segment [expr {min($segments - 1, int(($x - $edge_x0) / $segment_width))}]
  dict lappend segment_regs [list $segment [dict get $port_sources $name]] $name
}
set reused [dict create]
set port_leaves 0
foreach key [lsort -index 0 -integer [dict keys $segment_regs]] {
  lassign $key segment source
  set x [expr {$edge_x0 + ($segment + 0.5) * $segment_width}]
  set input [lindex $last_level [expr {$segment / 2}]]
  if {$source ne "free" && ![dict exists $reused $source]} {
    set output [[[dict get $port_gates $source] findITerm GCLK] getNet]
  } else {
    set output [clock_net port_clock_leaf_net_${segment}_$port_leaves]
  }
  if {$source eq "free"} {
    lappend port_cells [port_cell BUFx4_ASAP7_75t_$clock_vt port_clock_leaf_${segment}_$port_leaves \
      $x $leaf_y $input $output]
  } else {
    set gate [dict get $port_gates $source]
    if {![dict exists $reused $source]} {
      # The original gate serves its first segment.
      dict set reused $source 1
      $gate setLocation [expr {round($x)}] $leaf_y
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect $input
      lappend port_cells $gate
    } else {
      set copy [port_cell [[$gate getMaster] getName] port_clock_gate_${segment}_$port_leaves \
        $x $leaf_y $input $output]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      lappend port_cells $copy
    }
  }
  foreach name [dict get $segment_regs $key] {
    [[$block findInst $name] findITerm CLK] connect $output
  }
  incr port_leaves
}

# Inner registers, on the free clock only; first hung on their segment's last trunk level.
set inner_leaves {}
foreach name $inner_regs {
  if {[dict get $port_sources $name] ne "free"} {
    error "cts: inner port register $name is behind a gate"
  }
  lassign [[$block findInst $name] getLocation] x y
  set segment [expr {max(0, min($segments - 1, int(($x - $edge_x0) / $segment_width)))}]
  set output [clock_net port_clock_inner_net_$port_leaves]
  set leaf [port_cell BUFx4_ASAP7_75t_$clock_vt port_clock_inner_$port_leaves $x $y \
    [lindex $last_level [expr {$segment / 2}]] $output]
  [[$block findInst $name] findITerm CLK] connect $output
  lappend port_cells $leaf
  lappend inner_leaves $leaf
  incr port_leaves
}

# The root stands at the edge's middle and hangs first on the clock port's net; its place on
# the tree is chosen once timing sees the tree.
set port_root [port_cell BUFx12_ASAP7_75t_$clock_vt port_clock_root \
  [expr {($edge_x0 + $edge_x1) / 2.0}] $trunk_y [$block findNet clk] $port_root_net]
set port_cells [linsert $port_cells 0 $port_root]
foreach gate [dict values $port_gates] {
  if {![dict exists $reused [$gate getName]]} {
    error "cts: gate [$gate getName] has no port segment"
  }
}
global_connect
detailed_placement
foreach inst $port_cells {
  $inst setPlacementStatus FIRM
}
puts [format "cts: port branch of %d cells, %d leaves over %.1f um of edge, %d inner registers" \
  [llength $port_cells] $port_leaves [microns [expr {$edge_x1 - $edge_x0}]] [llength $inner_regs]]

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

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at TT, and SS reads about 1.12 times as much. On release
# 1.1 the ECO stage found 92 clock pins over 58 ps at SS on the extracted route, on leaves of
# the write gate's subtree and a few upper nets, and the tree stage's placement estimate named
# nearly the same drivers. They are mended here, before routing, so that no clock net changes
# after it. A driver of clock pins over 52 ps at SS takes the next larger buffer up to
# BUFx16f. Past that the slew is the wire's: a copy of the driver, on the same input net, is
# placed at the middle of the pins that are over, and takes them. The port branch keeps its
# cells, since its leaves are sized for its arrivals and for this limit.
set clock_slew_limit 52.0
set clock_buffer_steps [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt \
  BUFx12_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt]
set port_branch_cells [dict create]
foreach inst $port_cells {
  dict set port_branch_cells [$inst getName] 1
}
proc mend_clock_slew {pass} {
  set clock_edited [dict create]
  estimate_parasitics -placement
  for {set round 0} {$round < 6} {incr round} {
    set over [dict create]
    set worst {}
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      if {$slew <= $::clock_slew_limit} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} {
        continue
      }
      set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
      if {[dict exists $clock_edited $name]} {
        continue
      }
      dict lappend over $name [sta::sta_to_db_pin $pin]
      lappend worst [list $slew [get_full_name $pin]]
    }
    set worst [lsort -real -decreasing -index 0 $worst]
    puts [format "cts: slew pass %d round %d, %d clock pins over %.0f ps at SS on %d drivers%s" $pass $round \
      [llength $worst] $::clock_slew_limit [dict size $over] \
      [expr {[llength $worst] ? [format ", worst %.1f ps at %s" {*}[lindex $worst 0]] : ""}]]
    if {![dict size $over]} {
      break
    }
    set split 0
    dict for {name pins} $over {
      set inst [$::block findInst $name]
      set master [[$inst getMaster] getName]
      if {[dict exists $::port_branch_cells $name]} {
        dict set clock_edited $name 1
        continue
      }
      set step [lsearch -exact $::clock_buffer_steps $master]
      if {$step >= 0 && $step < [llength $::clock_buffer_steps] - 1} {
        set bigger [lindex $::clock_buffer_steps [expr {$step + 1}]]
        puts "cts: clock driver $name from $master to $bigger"
        $inst swapMaster [$::db findMaster $bigger]
        continue
      }
      dict set clock_edited $name 1
      if {![string match BUF* $master]} {
        puts "cts: clock driver $name ($master) left"
        continue
      }
      set x 0
      set y 0
      foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
      }
      set copy [odb::dbInst_create $::block [$inst getMaster] clock_split_${pass}_${round}_$split]
      $copy setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $::block clock_split_net_${pass}_${round}_$split]
      $net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      puts "cts: clock driver $name ($master) copied as [$copy getName] for [llength $pins] pins"
      dict set clock_edited [$copy getName] 1
      incr split
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}
mend_clock_slew 0

# PORT BRANCH ON THE TREE
# The port budgets count from the mean clock arrival at all registers, and sign-off holds
# every register on a port path within 5% of the period of that mean at each corner. The
# branch's root is hung on the free clock's tree net that brings the port registers' mean
# arrival nearest the mean of all registers at both corners, with the wire to a far net as a
# cost. The choice is measured and made again with the error taken into the next estimate.
proc port_offsets {registers} {
  source /opt/signoff/sdc.tcl
  set offsets [dict create]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set total 0.0
    set low 1e9
    set high -1e9
    foreach register $registers {
      set offset [expr {[dict get [pin_arrivals $register/CLK] $corner] - $mean}]
      set total [expr {$total + $offset}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
    dict set offsets $corner [list [expr {$total / [llength $registers]}] $low $high]
  }
  return $offsets
}

# LEAF SIZES
# A leaf's delay follows its cell and its load. On the first trial of the branch an ICGx1
# with 21 registers stood 28 ps after a BUFx4 with as many, and leaves of one or two
# registers 10 ps before that, while registers of one leaf stood within 1 ps. Each leaf
# takes the size, from its kind's list, that brings it nearest one common delay at SS, the
# delay that leaves the largest miss smallest.
# A size whose clock pins would stand over the clock pin slew limit is left out. Delays count
# from the branch's root, which is not yet on its place on the tree.
estimate_parasitics -placement
set means [pin_arrivals port_clock_root/A]
set leaf_sizes [dict create \
  BUF [lmap size {x2 x3 x4 x6f} { string cat BUF $size _ASAP7_75t_$clock_vt }] \
  ICG [lmap size {x1 x2 x3 x4} { string cat ICG $size _ASAP7_75t_$clock_vt }]]
set leaf_options [dict create]
foreach inst $port_cells {
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "ICG" : "BUF"}]
  set output [$inst findITerm [expr {$kind eq "ICG" ? "GCLK" : "Y"}]]
  set register ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      set register [[$iterm getInst] getName]
    }
  }
  if {$register eq "" || $inst in $inner_leaves} {
    continue
  }
  set original [$inst getMaster]
  set options {}
  foreach master [dict get $leaf_sizes $kind] {
    $inst swapMaster [$db findMaster $master]
    set reached [pin_arrivals $register/CLK]
    set option [list $master [expr {[dict get $reached slow] - [dict get $means slow]}] \
      [expr {[dict get $reached fast] - [dict get $means fast]}]]
    if {[get_property [get_pins $register/CLK] slew_max] <= $clock_slew_limit} {
      lappend options $option
    }
  }
  $inst swapMaster $original
  if {![llength $options]} {
    set options [list $option]
  }
  dict set leaf_options [$inst getName] $options
}
set delays [concat {*}[lmap {name options} $leaf_options { lmap option $options { lindex $option 1 } }]]
set leaf_target 0.0
set leaf_miss 1e9
for {set target [tcl::mathfunc::min {*}$delays]} {$target <= [tcl::mathfunc::max {*}$delays]} \
    {set target [expr {$target + 0.5}]} {
  set miss 0.0
  dict for {name options} $leaf_options {
    set nearest 1e9
    foreach option $options {
      set nearest [expr {min($nearest, abs([lindex $option 1] - $target))}]
    }
    set miss [expr {max($miss, $nearest)}]
  }
  if {$miss < $leaf_miss} {
    set leaf_target $target
    set leaf_miss $miss
  }
}
dict for {name options} $leaf_options {
  set chosen [lindex [lsort -real -index 1 [lmap option $options {
    list [lindex $option 0] [expr {abs([lindex $option 1] - $leaf_target)}] }]] 0 0]
  [$block findInst $name] swapMaster [$db findMaster $chosen]
}
puts [format "cts: port leaves sized to %.1f ps from the branch root at SS, largest miss %.1f ps" $leaf_target $leaf_miss]

# A larger leaf is legalized again among its neighbors.
foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $port_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

lassign [subtree [$block findNet clk]] free_nets
set root_candidates {}
lassign [$port_root getLocation] root_x root_y
foreach net $free_nets {
  if {[string match port_clock* [$net getName]]} {
    continue
  }
  set driver [driver_pin $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend root_candidates [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]" \
    [microns [expr {abs($x - $root_x) + abs($y - $root_y)}]]]
}
estimate_parasitics -placement
set root_input [$port_root findITerm A]
set root_offset {slow 0.0 fast 0.0}
set best_root ""
set best_error 1e9
for {set round 0} {$round < 6} {incr round} {
  set at_root [pin_arrivals port_clock_root/A]
  set offsets [port_offsets $port_regs]
  set choice ""
  set choice_cost 1e9
  foreach candidate $root_candidates {
    lassign $candidate net pin distance
    set reached [pin_arrivals $pin]
    set cost 0.0
    foreach corner {slow fast} {
      set miss [expr {[dict get $reached $corner] - [dict get $at_root $corner] \
        + [lindex [dict get $offsets $corner] 0] + [dict get $root_offset $corner]}]
      set cost [expr {max($cost, abs($miss))}]
    }
    set cost [expr {$cost + 0.1 * $distance}]
    if {$cost < $choice_cost} {
      set choice $net
      set choice_cost $cost
      set predicted [dict create]
      foreach corner {slow fast} {
        dict set predicted $corner [expr {[dict get $reached $corner] - [dict get $at_root $corner] \
          + [lindex [dict get $offsets $corner] 0] + [dict get $root_offset $corner]}]
      }
    }
  }
  $root_input disconnect
  $root_input connect $choice
  estimate_parasitics -placement
  set offsets [port_offsets $port_regs]
  set error 0.0
  foreach corner {slow fast} {
    lassign [dict get $offsets $corner] mean low high
    set error [expr {max($error, abs($low), abs($high))}]
  }
  puts [format "port branch round %d: hung on %s, slow %s, fast %s (mean, earliest, latest in ps)" \
    $round [$choice getName] [lmap value [dict get $offsets slow] { format %.1f $value }] \
    [lmap value [dict get $offsets fast] { format %.1f $value }]]
  if {$error < $best_error} {
    set best_root $choice
    set best_error $error
  }
  # The estimate missed by the mean offset; the next choice allows for it.
  foreach corner {slow fast} {
    dict set root_offset $corner [expr {[dict get $root_offset $corner] \
      + [lindex [dict get $offsets $corner] 0] - [dict get $predicted $corner]}]
  }
  if {abs([lindex [dict get $offsets slow] 0]) < 5.0 && abs([lindex [dict get $offsets fast] 0]) < 5.0} {
    break
  }
}
$root_input disconnect
$root_input connect $best_root
estimate_parasitics -placement

# Each inner register's leaf takes the trunk net that brings it nearest the branch's mean,
# predicted from the arrival at that net's driver and the leaf's own delay.
set offsets [port_offsets $port_regs]
set branch_means [dict create]
foreach corner {slow fast} {
  dict set branch_means $corner [expr {[mean_clock_arrival clk $corner] + [lindex [dict get $offsets $corner] 0]}]
}
foreach leaf $inner_leaves {
  set input [$leaf findITerm A]
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set register [[$iterm getInst] getName]
    }
  }
  set reached [pin_arrivals $register/CLK]
  set driver [driver_pin [$input getNet]]
  set from [pin_arrivals "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  lassign [$leaf getLocation] leaf_x leaf_y
  set best ""
  set best_error 1e9
  foreach net $trunk_nets {
    set driver [driver_pin $net]
    set at [pin_arrivals "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lassign [[$driver getInst] getLocation] x y
    set error 0.0
    foreach corner {slow fast} {
      set predicted [expr {[dict get $at $corner] + [dict get $reached $corner] - [dict get $from $corner]}]
      set error [expr {max($error, abs($predicted - [dict get $branch_means $corner]))}]
    }
    set error [expr {$error + 0.05 * [microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  puts "port branch: $register hung on [$best getName]"
}
estimate_parasitics -placement
port_arrival_report $port_regs

# Each leaf's registers against the mean of all registers
set channel [open $report/5_cts_port_branch.txt w]
foreach inst $port_cells {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {![is_register [$block findInst [lindex $loads 0]]]} {
    continue
  }
  set offsets [port_offsets $loads]
  lassign [$inst getLocation] x y
  puts $channel [format "%-28s %-22s %6.1f %6.1f %3d registers  slow %s  fast %s" [$inst getName] \
    [[$inst getMaster] getName] [microns $x] [microns $y] [llength $loads] \
    [lmap value [dict get $offsets slow] { format %+.1f $value }] [lmap value [dict get $offsets fast] { format %+.1f $value }]]
}
close $channel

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
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_$clock_vt] sram_clock_buffer_$index]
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

# SRAM GATES
# A unit whose gated branch is too shallow for the lead leaves its macros late below any net
# of it: on release 1.1's tree the join macros landed 37 to 41 ps after their target, and
# the output window's 128 ps after, hung on the gate's own output. The wire from the gate
# to the far macros is most of it. Such a unit's macros take a copy of its root gate, with
# the same enable and test pins, at the middle of their clock buffers, and the copy hangs
# on the free clock's net that brings them to the target. The copy sees the clock later
# than the root gate, so its enable has more time.
lassign [subtree [$block findNet clk]] free_nets
set free_candidates {}
foreach net $free_nets {
  set driver [driver_pin $net]
  if {$driver ne "NULL" && ![string match port_clock* [$net getName]]} {
    lappend free_candidates [list $net [$driver getInst]]
  }
}
set late_units [dict create]
foreach branch $branches {
  if {[dict get $branch arrival] - [dict get $branch target] > $tolerance} {
    dict lappend late_units [dict get $branch root] $branch
  }
}
set gate_index 0
set sram_gates [dict create]
dict for {root unit} $late_units {
  set root_gate [[driver_pin [$block findNet $root]] getInst]
  set xs [lmap branch $unit { lindex [[dict get $branch buffer] getLocation] 0 }]
  set ys [lmap branch $unit { lindex [[dict get $branch buffer] getLocation] 1 }]
  set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set gate [odb::dbInst_create $block [$root_gate getMaster] sram_gate_$gate_index]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  foreach iterm [$root_gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
      [$gate findITerm $pin] connect [$iterm getNet]
    }
  }
  set gated [odb::dbNet_create $block sram_gate_net_$gate_index]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  foreach branch $unit {
    set input [[dict get $branch buffer] findITerm A]
    $input disconnect
    $input connect $gated
  }
  set candidates {}
  foreach entry $free_candidates {
    lassign $entry net driver
    lassign [$driver getLocation] dx dy
    lappend candidates [list $net "[$driver getName]/[[[driver_pin $net] getMTerm] getName]" \
      [microns [expr {abs($dx - $x) + abs($dy - $y)}]]]
  }
  dict set sram_gates $root [dict create gate $gate unit $unit candidates $candidates offset 0.0]
  incr gate_index
}
global_connect
detailed_placement

dict for {root entry} $sram_gates {
  set gate [dict get $entry gate]
  set unit [dict get $entry unit]
  set target [dict get [lindex $unit 0] target]
  set input [$gate findITerm CLK]
  set correction 0.0
  set best ""
  set best_error 1e9
  for {set round 0} {$round < 6} {incr round} {
    # The macros' arrival follows the copy's clock input one for one.
    set choice ""
    set choice_cost 1e9
    foreach candidate [dict get $entry candidates] {
      lassign $candidate net pin distance
      set cost [expr {abs([arrival $pin] + $correction - $target) + $distance_cost * $distance}]
      if {$cost < $choice_cost} {
        set choice $net
        set choice_cost $cost
        set predicted [expr {[arrival $pin] + $correction}]
      }
    }
    $input disconnect
    $input connect $choice
    estimate_parasitics -placement
    set reached 0.0
    foreach branch $unit {
      set reached [expr {$reached + [arrival "[[dict get $branch macro] getName]/clk"]}]
    }
    set reached [expr {$reached / [llength $unit]}]
    puts [format "sram gate %s: hung on %s, macros at %.1f ps against %.1f ps" [$gate getName] \
      [$choice getName] $reached $target]
    if {abs($reached - $target) < $best_error} {
      set best $choice
      set best_error [expr {abs($reached - $target)}]
    }
    if {abs($reached - $target) <= $tolerance} {
      break
    }
    set correction [expr {$correction + $reached - $predicted}]
  }
  $input disconnect
  $input connect $best
}
estimate_parasitics -placement
set updated {}
foreach branch $branches {
  dict set branch arrival [arrival "[[dict get $branch macro] getName]/clk"]
  set source [buffered_source [[[dict get $branch macro] findITerm clk] getNet]]
  if {[string match sram_gate_net_* [$source getName]]} {
    set gate [[driver_pin $source] getInst]
    dict set branch net "[[[$gate findITerm CLK] getNet] getName] through [$gate getName]"
  }
  lappend updated $branch
}
set branches $updated

# Each macro must still be clocked through buffers only from the root gate of its unit, or
# from a copy of it with the same enable.
set report_file [open $report/5_cts_sram_clocks.txt w]
foreach branch $branches {
  set source [buffered_source [[[dict get $branch macro] findITerm clk] getNet]]
  set root_gate [[driver_pin [$block findNet [dict get $branch root]]] getInst]
  if {[$source getName] ne [dict get $branch root]} {
    set gate [[driver_pin $source] getInst]
    if {![string match sram_gate_* [$gate getName]]
        || [[$gate findITerm ENA] getNet] ne [[$root_gate findITerm ENA] getNet]} {
      error "cts: [[dict get $branch macro] getName] is clocked from [$source getName]"
    }
  }
  puts $report_file [format "%s: root %s, target %.1f ps, arrival %.1f ps, hung on %s" \
    [[dict get $branch macro] getName] [dict get $branch root] [dict get $branch target] \
    [dict get $branch arrival] [dict get $branch net]]
}
close $report_file

# A second pass mends what the port root's and the SRAM gates' taps added.
mend_clock_slew 1
port_arrival_report $port_regs

# The tree is written here, and its timing is repaired in a session of its own: in the same
# session, repair_design stopped with a segmentation fault in the netlist's pin lookup on two
# trials of the port branch.
global_connect
check_placement -verbose
write_db $build/5_1_tree.odb
