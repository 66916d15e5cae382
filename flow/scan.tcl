source $::env(DLP_ROOT)/flow/session.tcl
read_stage 4_place
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK DOMAINS
# Each scan flop belongs to the clock port that its clock pin reaches through buffers,
# inverters and clock gates.
proc clock_source {net} {
  if {[info exists ::clock_of($net)]} {
    return $::clock_of($net)
  }
  set source ""
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set source [$term getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input_term [$driver findITerm $input]
    if {$input_term ne "NULL" && [$input_term getNet] ne "NULL"} {
      set source [clock_source [$input_term getNet]]
    }
  }
  set ::clock_of($net) $source
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
}
puts "scan: [llength [dict get $domains clk]] clk flops, [llength [dict get $domains ring_clk]] ring_clk flops"

# CLOCK BRANCHES
# Neighbouring flops under different root gates see the clock up to a hundred picoseconds
# apart, and a shift path between them needs hold buffers. The clk flops are therefore
# ordered branch by branch, so that a chain changes branch at most once or twice.
proc root_gate {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root free
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]] && [string match *_gate.gate [$driver getName]]} {
      set root [$driver getName]
    } else {
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set input_term [$driver findITerm $input]
      if {$input_term ne "NULL" && [$input_term getNet] ne "NULL"} {
        set root [root_gate [$input_term getNet]]
      }
    }
  }
  set ::root_of($net) $root
}

# ORDER BY GATE AND LOCATION
# Flops behind one leaf gate share a subtree and see the clock together, so a shift path
# between them needs no delay. Within a branch the chain therefore takes one leaf gate's flops
# after another, the gates in order of their centre and the flops of each in order of place.
# Both are walked in bands of 4 um from north to south, in alternate directions.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {entries} {
  set band [expr {4 * $::dbu}]
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set row [expr {-(int($y) / $band)}]
    lappend keyed [list $item [expr {$row % 2 ? -$x : $x}] $row]
  }
  set ordered [lsort -real -index 1 $keyed]
  lmap entry [lsort -integer -index 2 $ordered] { lindex $entry 0 }
}

proc located {insts} {
  lmap inst $insts { concat [list $inst] [center $inst] }
}

proc gate_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [center $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    lappend centres [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set ordered {}
  foreach net [serpentine $centres] {
    set ordered [concat $ordered [serpentine [located [dict get $groups $net]]]]
  }
  list [dict size $groups] $ordered
}

set branches [dict create]
foreach inst [dict get $domains clk] {
  dict lappend branches [root_gate [[$inst findITerm CLK] getNet]] $inst
}
# CHAIN ENDS
# In the functional mode the scan ports are timed from the mean clock arrival, as the stream
# ports are, so the first and last flop of each core chain count as port registers and must
# arrive within 5% of the period of that mean. On the eighth pass a chain that ended on a join
# buffer register stood 62 ps early. The stream port registers are held to the mean on a
# branch of their own, so each core chain now starts and ends on one of them, taken at even
# steps along the south edge.
set core_chains 15
set stream_flops [lmap target [lsort -integer -index 1 [stream_port_registers $block]] {
  lindex $target 0
}]
set stream_flops [lmap inst $stream_flops {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set inst
}]
set ends {}
set ends_wanted [expr {2 * $core_chains}]
for {set index 0} {$index < $ends_wanted} {incr index} {
  lappend ends [lindex $stream_flops [expr {$index * [llength $stream_flops] / $ends_wanted}]]
}
set end_names [dict create]
foreach inst $ends {
  dict set end_names [$inst getName] 1
}
if {[dict size $end_names] != $ends_wanted} {
  error "scan: [dict size $end_names] stream port registers for $ends_wanted chain ends"
}

set core_flops {}
foreach root [lsort [dict keys $branches]] {
  set members [lmap inst [dict get $branches $root] {
    if {[dict exists $end_names [$inst getName]]} {
      continue
    }
    set inst
  }]
  lassign [gate_order $members] gates flops
  puts "scan: branch $root, [llength $flops] flops behind $gates clock nets"
  set core_flops [concat $core_flops $flops]
}

# Chains 0 to 14 take equal runs of that order between their two ends, chain 15 every
# ring_clk flop.
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [concat [list [lindex $ends [expr {2 * $chain}]]] [lrange $core_flops $first $last] \
    [list [lindex $ends [expr {2 * $chain + 1}]]]]
}
lappend chains [lindex [gate_order [dict get $domains ring_clk]] 1]

# A chain must not end on the first stage of a synchronizer, whose output may be
# metastable at capture. The last two flops trade places where it would.
proc first_stage {inst} {
  regexp {metastable|first_stage} [$inst getName]
}

set ordered_chains {}
foreach flops $chains {
  if {[first_stage [lindex $flops end]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  if {[first_stage [lindex $flops end]]} {
    error "scan: a chain ends on [[lindex $flops end] getName]"
  }
  lappend ordered_chains $flops
}
set chains $ordered_chains

# RESERVED LOW INPUTS AND OUTPUTS
# The scan inputs were held by tie cells after the swap, and the RTL ties every scan
# output low. Both kinds of tie go.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  set scan_only 1
  foreach iterm [$net getITerms] {
    if {$iterm ne [$inst findITerm L] && [[$iterm getMTerm] getName] ne "SI"} {
      set scan_only 0
    }
  }
  set ports [lmap term [$net getBTerms] { $term getName }]
  if {[llength $ports] && ![string match scan_out* [lindex $ports 0]]} {
    set scan_only 0
  }
  if {!$scan_only} {
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {![llength $ports]} {
    odb::dbNet_destroy $net
  }
}

# Synthesis put a buffer between each tied scan output and its port. Those buffers and their
# ties go too, so that each scan output keeps only the port buffer of its chain as a driver.
foreach term [$block getBTerms] {
  if {![string match scan_out* [$term getName]]} {
    continue
  }
  foreach iterm [[$term getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set input_net [[$buffer findITerm A] getNet]
    set ties {}
    foreach driver [$input_net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend ties [$driver getInst]
      }
    }
    if {![string match BUF* [[$buffer getMaster] getName]] || [llength $ties] != 1
        || ![string match TIELO* [[[lindex $ties 0] getMaster] getName]]} {
      error "scan: [$term getName] is driven by [$buffer getName], which is not a tied buffer"
    }
    $iterm disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    if {[llength [$input_net getITerms]] == 1} {
      odb::dbInst_destroy [lindex $ties 0]
      odb::dbNet_destroy $input_net
    }
  }
}

# STITCHING
# SDFH has only QN, so each stage inverts. A buffer stands at every scan port, beside its
# pin, and the detailed placer moves it to a free site.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

proc port_buffer {name port input output} {
  set term [$::block findBTerm $port]
  set box [$term getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::core xMin]), [$::core xMax] - $::dbu)}]
  set y [expr {[$::core yMax] - round(0.27 * $::dbu)}]
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_out]
    $iterm connect $net
  }
  $iterm getNet
}

set chain 0
foreach flops $chains {
  set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set net [odb::dbNet_create $block scan_in_$chain]
  port_buffer scan_in_buffer_$chain scan_in\[$chain\] $port_net $net
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [output_net $inst]
  }
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  port_buffer scan_out_buffer_$chain scan_out\[$chain\] $net $port_net
  incr chain
}
global_connect

# CHAIN CHECK
# Each chain is traced again from its port through the netlist. Every scan flop must lie
# on exactly one chain, and no other scan input may be left on a tie.
proc next_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set visited [dict create]
file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set buffer [$block findInst scan_in_buffer_$chain]
  set net [[$buffer findITerm Y] getNet]
  set names {}
  while {1} {
    set loads [next_flop $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $visited [$inst getName]]} {
      error "scan: [$inst getName] is on chains [dict get $visited [$inst getName]] and $chain"
    }
    dict set visited [$inst getName] $chain
    lappend names [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  set ending [$block findInst scan_out_buffer_$chain]
  if {[llength $loads] != 0 || [[$ending findITerm A] getNet] ne $net} {
    error "scan: chain $chain does not reach scan_out\[$chain\]"
  }
  set drivers 0
  foreach iterm [[[$block findBTerm scan_out\[$chain\]] getNet] getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1} {
    error "scan: scan_out\[$chain\] has $drivers drivers"
  }
  set clock [clock_source [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]]
  puts $report "chain $chain clock $clock length [llength $names] scan_in\[$chain\] -> scan_out\[$chain\]"
  foreach name $names {
    puts $report "  $name"
  }
  puts "scan: chain $chain, $clock, [llength $names] flops, ends on [lindex $names end]"
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $visited] != $scan_flops} {
  error "scan: [dict size $visited] of $scan_flops scan flops are on a chain"
}
puts "scan: all $scan_flops scan flops are on exactly one chain"

# SCAN ENABLE
# Where the enable still reaches the flops and clock gates straight from its port, it gets
# a port buffer here and a buffer tree from repair, which skips it while case analysis
# holds it.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] != 1
    || ![string match BUF* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  set buffered_enable [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $buffered_enable
  }
  port_buffer scan_en_buffer scan_en $enable_net $buffered_enable
  global_connect
}

# REPAIR AND LEGALIZATION
# The chain nets are new, and the port nets run to the far strips.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
write_db $build/4_2_scan.odb
report_design_area
