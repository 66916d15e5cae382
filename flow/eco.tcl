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

# PORT REGISTERS
# The clock tree stage holds the stream port registers within 30 ps of the mean arrival on
# estimated wires; one that routing has moved further off is hung again here. In the
# functional mode the scan ports have budgets from the mean arrival too, so the first and
# last register of each core chain join them.
proc scan_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  for {set chain 0} {$chain < 15} {incr chain} {
    set pins [concat [get_fanout -from [get_ports "scan_in\[$chain\]"] -endpoints_only -flat] \
      [get_fanin -to [get_ports "scan_out\[$chain\]"] -startpoints_only -flat]]
    foreach pin $pins {
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
      }
    }
  }
  dict keys $found
}

# A register that arrives too early takes a clock buffer of its own in front of its clock
# pin, up to four, while that brings it closer to the mean.
proc delay_early_registers {block registers limit} {
  source /opt/signoff/sdc.tcl
  set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  set index 0
  foreach register $registers {
    set inst [$block findInst $register]
    for {set added 0} {$added < 4} {incr added} {
      set reached [pin_arrivals $register/CLK]
      set offset [expr {[dict get $reached slow] - [dict get $means slow]}]
      set before [mean_port_offset [list $register] $means]
      if {$offset >= 0 || $before <= $limit} {
        break
      }
      set pin [clock_pin_of $inst]
      set net [$pin getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] \
        port_clock_delay_$index]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block port_clock_delay_net_$index]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $pin disconnect
      $pin connect $branch
      incr index
      estimate_parasitics -placement
      set after [mean_port_offset [list $register] $means]
      puts [format "port register %s: from %.1f to %.1f ps off the mean with a clock buffer" \
        $register $before $after]
      if {$after >= $before} {
        $pin disconnect
        $pin connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
        estimate_parasitics -placement
        break
      }
    }
  }
}

# A null ECO (DLP_ECO_NULL=1) makes no edit, so that its route shows what the incremental
# steps alone do to the routed database.
set null_eco [expr {[info exists ::env(DLP_ECO_NULL)] && $::env(DLP_ECO_NULL)}]
set port_regs [concat [port_path_registers] [scan_port_registers]]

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

proc port_offsets {registers} {
  source /opt/signoff/sdc.tcl
  set offsets [dict create]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    foreach register $registers {
      dict set offsets $register $corner [expr {[dict get [pin_arrivals $register/CLK] $corner] - $mean}]
    }
  }
  return $offsets
}
set extracted_offsets [port_offsets $port_regs]

# PORT REGISTERS
# Clock edits are judged on placement estimates, since an edited net has no wires until it is
# routed again. On the ninth pass the estimates put port registers up to 12 ps away from their
# extracted offsets from the mean, so each register's offset carries that difference.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated_offsets [port_offsets $port_regs]
set port_offset_correction [dict create]
foreach register $port_regs {
  foreach corner {slow fast} {
    dict set port_offset_correction $register $corner \
      [expr {[dict get $extracted_offsets $register $corner] - [dict get $estimated_offsets $register $corner]}]
  }
}

proc mean_port_offset {registers means} {
  set error 0.0
  foreach corner {slow fast} {
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [dict get [pin_arrivals $register/CLK] $corner]}]
      if {[dict exists $::port_offset_correction $register $corner]} {
        set total [expr {$total + [dict get $::port_offset_correction $register $corner]}]
      }
    }
    set error [expr {max($error, abs($total / [llength $registers] - [dict get $means $corner]))}]
  }
  return $error
}

# The clock gate or port above a clock pin, through buffers and inverters.
proc clock_source_of {inst} {
  set net [[clock_pin_of $inst] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
}

# A register that no net of its own clock path brings to the mean joins the clock net of a port
# register near it that is on the mean and behind the same clock gate, and takes that register's
# correction. Buffers left without a load are removed. On the tenth pass the three free-clock
# registers at the east end of the south edge joined gated leaves of m_axis_tdata registers,
# which sign-off's equivalence check and the netlist bench caught.
# A register joins only where it would otherwise stand more than the limit off the mean, and a
# clock net takes at most four joined registers. On the ECO rerun of the twelfth pass's route
# (build/pass12b), with a limit of 30 ps, 30 deframer port registers at 30 to 36 ps joined the
# clock net of parser.port_data[38]_reg, whose clock pins then reached 84 ps of slew at TT
# against sign-off's 60 ps.
proc join_port_leaves {block registers limit {max_joins 4}} {
  source /opt/signoff/sdc.tcl
  set dbu [$block getDbUnitsPerMicron]
  set joins [dict create]
  set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  set settled {}
  foreach register $registers {
    if {[mean_port_offset [list $register] $means] <= $limit / 2} {
      lappend settled $register
    }
  }
  foreach register $registers {
    set before [mean_port_offset [list $register] $means]
    if {$before <= $limit} {
      continue
    }
    set inst [$block findInst $register]
    set pin [clock_pin_of $inst]
    set current [$pin getNet]
    lassign [$inst getLocation] x y
    set source [clock_source_of $inst]
    set donors {}
    foreach donor $settled {
      set other [$block findInst $donor]
      if {[[clock_pin_of $other] getNet] eq $current || [clock_source_of $other] ne $source} {
        continue
      }
      lassign [$other getLocation] dx dy
      lappend donors [list [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}] $donor]
    }
    set correction [dict get $::port_offset_correction $register]
    set joined ""
    foreach candidate [lrange [lsort -real -index 0 $donors] 0 2] {
      lassign $candidate distance donor
      if {$distance > 40.0} {
        break
      }
      set net [[clock_pin_of [$block findInst $donor]] getNet]
      if {[dict exists $joins [$net getName]] && [dict get $joins [$net getName]] >= $max_joins} {
        continue
      }
      $pin disconnect
      $pin connect $net
      dict set ::port_offset_correction $register [dict get $::port_offset_correction $donor]
      estimate_parasitics -placement
      set after [mean_port_offset [list $register] $means]
      if {$after < $before && $after <= $limit && [mean_port_offset [list $donor] $means] <= $limit} {
        set joined $donor
        dict incr joins [$net getName]
        puts [format "port register %s: from %.1f to %.1f ps off the mean on the clock net of %s, %.1f um away" \
          $register $before $after $donor $distance]
        break
      }
      $pin disconnect
      $pin connect $current
      dict set ::port_offset_correction $register $correction
      estimate_parasitics -placement
    }
    if {$joined eq ""} {
      puts [format "port register %s: %.1f ps off the mean, no clock net near it on the mean" $register $before]
      continue
    }
    set net $current
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set upper [[clock_pin_of $cell] getNet]
      puts "port register $register: [$cell getName] removed without a load"
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set net $upper
    }
    estimate_parasitics -placement
  }
}

# Port registers that share one buffer and are off the mean are moved together: the buffer is hung
# on the net up its own clock path that brings them nearest the mean. On the ninth pass's route the
# three free-clock registers at the east end of the south edge hang on a BUFx12f, 150 um of wire
# from their leaf, with no register of their clock within 40 um. On the eleventh pass's route the
# leaves of the m_axis_tdata registers stood 30 to 64 ps late on the corrected estimate, and moving
# their 177 registers one by one, each judged on a new estimate of every net, took some 40 minutes.
# A buffer whose loads are all port registers, one of them over the limit, and the tree builder's
# dummy loads therefore moves first, judged by the worst of its registers, and single registers
# move only after that.
proc corrected_arrival {register corner} {
  set arrival [dict get [pin_arrivals $register/CLK] $corner]
  if {[dict exists $::port_offset_correction $register $corner]} {
    set arrival [expr {$arrival + [dict get $::port_offset_correction $register $corner]}]
  }
  return $arrival
}

proc worst_port_offset {registers means} {
  set worst 0.0
  foreach register $registers {
    set worst [expr {max($worst, [mean_port_offset [list $register] $means])}]
  }
  return $worst
}

proc balance_port_groups {block registers limit} {
  source /opt/signoff/sdc.tcl
  set dbu [$block getDbUnitsPerMicron]
  set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  set port_names [dict create]
  foreach register $registers {
    dict set port_names $register 1
  }
  set movers [dict create]
  foreach register $registers {
    if {[mean_port_offset [list $register] $means] <= $limit} {
      continue
    }
    set driver [net_driver [[clock_pin_of [$block findInst $register]] getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set movers [[$driver getInst] getName] 1
    }
  }
  foreach name [dict keys $movers] {
    set mover [$block findInst $name]
    set group {}
    foreach iterm [[[$mover findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [[$iterm getInst] getName]
      if {[dict exists $port_names $load]} {
        lappend group $load
        continue
      }
      # The tree builder's dummy loads (clkload*) drive nothing and stay with the buffer.
      set drives 0
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set drives 1
        }
      }
      if {$drives || [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set group {}
        break
      }
    }
    if {![llength $group]} {
      continue
    }
    set before [worst_port_offset $group $means]
    set input [$mover findITerm A]
    set current [$input getNet]
    lassign [$mover getLocation] x y
    set reached [dict create]
    foreach corner {slow fast} {
      set total 0.0
      foreach register $group {
        set total [expr {$total + [corrected_arrival $register $corner]}]
      }
      dict set reached $corner [expr {$total / [llength $group]}]
    }
    set at_input [pin_arrivals "$name/A"]
    set best ""
    set best_error [expr {[mean_port_offset $group $means] - 5.0}]
    set net $current
    for {set step 0} {$step < 60} {incr step} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set source [net_driver $net]
      if {$source eq "NULL"} {
        break
      }
      set arrivals [pin_arrivals "[[$source getInst] getName]/[[$source getMTerm] getName]"]
      lassign [[$source getInst] getLocation] sx sy
      set distance [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]
      set error 0.0
      foreach corner {slow fast} {
        set miss [expr {[dict get $arrivals $corner] + [dict get $reached $corner] - \
          [dict get $at_input $corner] - [dict get $means $corner]}]
        set error [expr {max($error, abs($miss))}]
      }
      set error [expr {$error + 0.3 * $distance}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts [format "port group %s: %d registers, worst %.1f ps off the mean, left" $name [llength $group] $before]
      continue
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    set after [worst_port_offset $group $means]
    if {$after >= $before} {
      $input disconnect
      $input connect $current
      estimate_parasitics -placement
      puts [format "port group %s: %d registers, worst %.1f ps off the mean, left" $name [llength $group] $before]
      continue
    }
    puts [format "port group %s: %d registers, worst from %.1f to %.1f ps off the mean, hung on %s" \
      $name [llength $group] $before $after [$best getName]]
  }
}

# Wide port leaves. The tree stage cuts a leaf whose registers span more than 50 um, but not one
# that also drives a dummy load of the tree builder. On the twelfth pass one such leaf of the free
# clock, a BUFx16f at x = 79 um, served nine deframer port registers at x = 23 to 41 um and
# departed, m_axis_tvalid and spare_valid at x = 191 to 226 um: 200 um of wire, 62 ps of wire
# delay and 187 ps of slew at departed at FF after the ECO route, 52 ps after the mean arrival.
# A leaf that drives a port register is cut where its registers, in order along its longer
# side, leave 100 um from the first of their part; each further part takes a copy of the driver
# at its middle, on the driver's input net. Dummy loads stay with the driver. The cut follows the
# group moves, because a copy far from the tree's upper drivers is not moved up by them (on the
# twelfth pass the three east registers then stayed 57 ps late on their copy), while the copy of
# a leaf already hung higher takes that net.
proc split_wide_port_leaves {block registers span} {
  set dbu [$block getDbUnitsPerMicron]
  set port_names [dict create]
  foreach register $registers {
    dict set port_names $register 1
  }
  set leaves [dict create]
  foreach register $registers {
    set net [[clock_pin_of [$block findInst $register]] getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [$net getName] 1
    }
  }
  set copies 0
  foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    set driver [[net_driver $net] getInst]
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
        continue
      }
      set drives 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set drives 1
        }
      }
      if {$drives} {
        set leaf 0
        break
      }
    }
    if {!$leaf || [llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {double($width + $height) / $dbu <= $span} {
      continue
    }
    puts [format "eco: port leaf %s, %d registers over %.0f um" $name [llength $sinks] \
      [expr {double($width + $height) / $dbu}]]
    set axis [expr {$width >= $height ? 1 : 2}]
    set parts {}
    set part {}
    set first 0
    foreach sink [lsort -integer -index $axis $sinks] {
      set position [lindex $sink $axis]
      if {[llength $part] && double($position - $first) / $dbu > $span} {
        lappend parts $part
        set part {}
      }
      if {![llength $part]} {
        set first $position
      }
      lappend part $sink
    }
    lappend parts $part
    if {[llength $parts] < 2} {
      continue
    }
    # The part nearest the driver stays on it.
    lassign [$driver getLocation] dx dy
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach group $parts {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]]] / [llength $group])}]
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set source [[$driver findITerm A] getNet]
    set index 0
    foreach group $parts {
      if {$index == $nearest} {
        incr index
        continue
      }
      incr index
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]]] / [llength $group])}]
      set copy [odb::dbInst_create $block [$driver getMaster] port_leaf_split_$copies]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set branch [odb::dbNet_create $block port_leaf_split_net_$copies]
      $branch setSigType CLOCK
      [$copy findITerm A] connect $source
      [$copy findITerm Y] connect $branch
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
        # The correction measured on the long leaf is mostly that leaf's own wire, so a moved
        # register takes the mean correction of all port registers.
        set register [[$iterm getInst] getName]
        if {[dict exists $port_names $register]} {
          dict set ::port_offset_correction $register $::mean_port_correction
        }
      }
      puts [format "eco: port leaf %s, %d registers at x = %.1f um moved to a copy of %s" \
        $name [llength $group] [expr {double($x) / $dbu}] [$driver getName]]
      incr copies
    }
  }
  estimate_parasitics -placement
}

# A port register's clock net whose driver stands far from its loads takes a buffer at their
# middle, which drives them. On the first release 1.1 run departed and m_axis_tvalid joined the
# clock net of spare_valid, whose driver, a max-length buffer of the tree, stood 117 um away,
# and their clock pins reached 103 ps of slew at TT. The extracted wires of the repair below
# miss the moved pins, so its clock pin slew rounds did not see them. Moving that driver instead
# would have lengthened an upper net of the port branch.
proc buffer_far_port_loads {block registers distance} {
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach register $registers {
    set net [[clock_pin_of [$block findInst $register]] getNet]
    dict set nets [$net getName] $net
  }
  set index 0
  dict for {name net} $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set middle_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set middle_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    lassign [$cell getLocation] x y
    set far [expr {double(abs($middle_x - $x) + abs($middle_y - $y)) / $dbu}]
    if {$far <= $distance} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] port_clock_buffer_$index]
    $buffer setLocation $middle_x $middle_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block port_clock_net_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    puts [format "eco: %d loads of %s, %.0f um from its driver, moved to a buffer at their middle" \
      [llength $loads] $name $far]
    incr index
  }
  estimate_parasitics -placement
}

# The whole branch of a clock gate comes first. On the twelfth pass's route the 256 m_axis_tdata
# registers below one gate stood 30 to 44 ps late on the corrected estimate, 21 ps on the tree
# stage's estimate, where no net up the gate's delay chain came 5 ps nearer. Moving their five
# leaves to the gate's output instead loaded that net and left the other leaves' registers up to
# 44 ps late, and moving those one by one hung some hundred registers on one upper tree net.
port_arrival_report $port_regs
if {!$null_eco} {
  set mean_port_correction [dict create]
  foreach corner {slow fast} {
    set total 0.0
    foreach register $port_regs {
      set total [expr {$total + [dict get $port_offset_correction $register $corner]}]
    }
    dict set mean_port_correction $corner [expr {$total / [llength $port_regs]}]
  }
  balance_port_branches $block $port_regs
  balance_port_groups $block $port_regs 30.0
  split_wide_port_leaves $block $port_regs 100.0
  port_arrival_report $port_regs
  balance_port_groups $block $port_regs 30.0
  balance_port_registers $block $port_regs 30.0
  balance_port_groups $block $port_regs 30.0
  # Sign-off holds port registers within 40.69 ps of the mean (5% of the period); the corrected
  # estimate left every register of build/pass12b within 36.1 ps once routed, and sign-off's
  # port register items passed there.
  join_port_leaves $block $port_regs 36.0
  delay_early_registers $block $port_regs 30.0
  buffer_far_port_loads $block $port_regs 80.0
  port_arrival_report $port_regs
}
set port_offset_correction [dict create]

# REPAIR ON EXTRACTED PARASITICS
extract_and_read 6_2_eco_ports
timing_summary ports

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at TT. On the seventh pass 22 were over, up to 94 ps, at
# the end of one leaf net that spans the m_axis_tdata registers along the south edge (a BUFx8
# driving 30 of them) and on a few upper tree nets; at SS the same pins read 1.12 times as
# much. A driver of clock pins over 58 ps at SS takes the next larger buffer up to BUFx16f.
# Past that the slew is the wire's: a copy of the driver, on the same input net, is placed at
# the middle of the pins that are over, and takes them. A net that was split loses its
# extracted parasitics, so later rounds leave it alone.
set clock_buffer_steps {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL}
set clock_edited [dict create]
set port_names [dict create]
foreach register $port_regs {
  dict set port_names $register 1
}
for {set round 0} {$round < ($null_eco ? 0 : 5)} {incr round} {
  set over [dict create]
  set worst {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= 58.0} {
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
  puts [format "eco: round %d, %d clock pins over 58 ps at SS on %d drivers%s" $round \
    [llength $worst] [dict size $over] \
    [expr {[llength $worst] ? [format ", worst %.1f ps at %s" {*}[lindex $worst 0]] : ""}]]
  if {![dict size $over]} {
    break
  }
  set split 0
  dict for {name pins} $over {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $clock_buffer_steps $master]
    if {$step >= 0 && $step < [llength $clock_buffer_steps] - 1} {
      set bigger [lindex $clock_buffer_steps [expr {$step + 1}]]
      puts "eco: clock driver $name from $master to $bigger"
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      continue
    }
    dict set clock_edited $name 1
    if {![string match BUF* $master]} {
      puts "eco: clock driver $name ($master) left"
      continue
    }
    # A copy at the far pins of a long net made the ninth pass's three east port registers
    # 85 ps late, so port registers stay on their driver.
    set kept {}
    foreach iterm $pins {
      if {![dict exists $port_names [[$iterm getInst] getName]]} {
        lappend kept $iterm
      }
    }
    set pins $kept
    if {![llength $pins]} {
      puts "eco: clock driver $name ($master) left, its pins over are on port registers"
      continue
    }
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    set copy [odb::dbInst_create $block [$inst getMaster] clock_split_${round}_$split]
    $copy setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_split_net_${round}_$split]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    puts "eco: clock driver $name ($master) copied as [$copy getName] for [llength $pins] pins"
    dict set clock_edited [$copy getName] 1
    incr split
  }
}
global_connect

# The edits leave the parasitics estimator with nets marked stale, which stops repair with
# EST-0104. A placement estimate clears them, and the wires are extracted again.
estimate_parasitics -placement
extract_and_read 6_2_eco_clock
timing_summary clock_slew
scan_repair_constraints

set port_nets {}
foreach term [$block getBTerms] {
  if {[string match scan_* [$term getName]]} {
    lappend port_nets [[$term getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]

# The cells on nets that the clock edits changed are left as they are by timing repair. The
# global routes of those nets miss the moved pins, and in a trial on the ninth pass a register
# resized by repair stopped the session with GRT-0703. Slew repair must see them free, since it
# stops with RSZ-3006 when it cannot buffer in front of such a load.
# Hold repair only puts buffers in front of a register's data inputs, so the registers among
# those cells are set free for it: on build/pass12b, 33 deframer endpoints whose registers had
# been moved to another clock net stayed short of hold at FF by up to 13.1 ps.
set kept_cells {}
set kept_registers {}
dict for {name pins} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      lappend kept_cells $inst
      if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lappend kept_registers $inst
      }
    }
  }
}

proc repair_step {args} {
  if {[catch {{*}$args} message]} {
    puts "eco: [lrange $args 0 1] stopped: $message"
  }
}
# Slew first: the seventh pass's routed database had 313 pins over the library's 320 ps at
# SS with nothing repaired after routing.
if {!$null_eco} {
  repair_step repair_design -slew_margin 20 -cap_margin 10
}
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
puts "eco: [llength $kept_cells] cells on edited clock nets kept out of timing repair,\
  [llength $kept_registers] registers among them free for hold repair"
if {!$null_eco} {
  repair_step repair_timing -setup -setup_margin 0 -repair_tns 100
  foreach inst $kept_registers {
    $inst setDoNotTouch 0
  }
  repair_step repair_timing -hold -hold_margin 5 -max_buffer_percent 1
  foreach inst $kept_registers {
    $inst setDoNotTouch 1
  }
}
unset_dont_touch [get_nets $port_nets]

# With scan_en free, repair_timing does not see the functional clock gating checks, so setup is
# repaired once more in the functional mode.
read_sdc $::env(DLP_ROOT)/flow/dlp_func.sdc
if {!$null_eco} {
  repair_step repair_timing -setup -setup_margin 5 -repair_tns 100
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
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
