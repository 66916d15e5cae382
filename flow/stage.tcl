# Setup and hold at both corners in ps, and the cell count.
proc timing_summary {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach min_max {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    }
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $stage $corner {*}$figures]
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match FILLER* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts "$stage: $cells standard cells"
  report_design_area
}

# Repair sees the shift paths too. The scan enable is left free, so that the chains get
# their hold repair, and the scan ports are bounded from the mean clock arrival.
proc scan_repair_constraints {} {
  source /opt/signoff/sdc.tcl
  unset_case_analysis [get_ports scan_en]
  set core_ports {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_ports $chain
  }
  foreach {clock chains} [list clk $core_ports ring_clk 15] {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports [lmap chain $chains { string cat scan_in\[ $chain \] }]]
    set outputs [get_ports [lmap chain $chains { string cat scan_out\[ $chain \] }]]
    set_input_delay {*}$outside -max 0 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 0 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Registers on port paths, as the port budgets see them: the endpoints that each stream input
# reaches and the startpoints that reach each stream output, through any logic.
proc port_path_registers {} {
  set found [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    if {![regexp {^(s|m)_axis_} [$term getName]]} {
      continue
    }
    set port [get_ports [string map {[ \[ ] \]} [$term getName]]]
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash < 0} {
        continue
      }
      # The database keeps the netlist's escaped brackets.
      set inst_name [string map [list "\[" "\\\[" "\]" "\\\]"] [string range $name 0 [expr {$slash - 1}]]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        dict set found [$inst getName] 1
      }
    }
  }
  dict keys $found
}

# The clock arrival midway between early and late at a pin, at each corner, in ps, as
# sign-off measures it.
proc pin_arrivals {name} {
  # Arrivals are read from the search, which a change leaves stale until timing is updated.
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk]} {
    error "no clock arrival at $name"
  }
  set corners [dict get $found clk]
  set found {}
  foreach corner {slow fast} {
    dict set found $corner [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $found
}

# The clock arrival at each register on a port path against the mean arrival at all registers,
# at each corner. Sign-off allows the larger of 5% of the period and 30 ps; the worst register
# is printed for each corner.
proc port_arrival_report {registers} {
  source /opt/signoff/sdc.tcl
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set worst 0.0
    set worst_pin ""
    foreach register $registers {
      set offset [expr {[dict get [pin_arrivals $register/CLK] $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $register
      }
    }
    puts [format "port arrival %s: %d registers, mean %.1f ps, worst %+.1f ps at %s" \
      $corner [llength $registers] $mean $worst $worst_pin]
  }
}

# PORT BRANCHES
# The tree builder balances the port registers with the rest and pads their branches with
# delay buffers, which leaves them later than the mean arrival that their budgets count from.
# Each branch below such a chain is hung higher up the chain, at the net that brings its port
# registers nearest the mean at both corners, and the buffers left without a load are removed.
proc clock_pin_of {inst} {
  set master [[$inst getMaster] getName]
  $inst findITerm [expr {[regexp {^(ICG|SDF|DFF)} $master] ? "CLK" : "A"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mean_port_offset {registers means} {
  set error 0.0
  foreach corner {slow fast} {
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [dict get [pin_arrivals $register/CLK] $corner]}]
    }
    set error [expr {max($error, abs($total / [llength $registers] - [dict get $means $corner]))}]
  }
  return $error
}

proc balance_port_branches {block registers} {
  source /opt/signoff/sdc.tcl
  set dbu [$block getDbUnitsPerMicron]

  # The cell under the lowest delay buffer on each register's clock path.
  set branches [dict create]
  foreach register $registers {
    set below [$block findInst $register]
    set net [[clock_pin_of $below] getNet]
    for {set step 0} {$step < 60} {incr step} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[string match delaybuf_* [$cell getName]]} {
        dict lappend branches [$below getName] $register
        break
      }
      set below $cell
      set net [[clock_pin_of $cell] getNet]
    }
  }

  foreach {name group} $branches {
    set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
    set inst [$block findInst $name]
    set input [clock_pin_of $inst]
    set current [$input getNet]
    set before [mean_port_offset $group $means]
    lassign [$inst getLocation] x y

    # Candidates up the chain, each predicted from the arrival at its driver.
    set reached [dict create]
    foreach corner {slow fast} {
      set total 0.0
      foreach register $group {
        set total [expr {$total + [dict get [pin_arrivals $register/CLK] $corner]}]
      }
      dict set reached $corner [expr {$total / [llength $group]}]
    }
    set at_input [pin_arrivals "$name/[[$input getMTerm] getName]"]
    set best ""
    set best_error [expr {$before - 5.0}]
    set net $current
    for {set step 0} {$step < 60} {incr step} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upper [$driver getInst]
      set net [[$upper findITerm A] getNet]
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
      puts [format "port branch %s: %d port registers %.1f ps off the mean, left" \
        $name [llength $group] $before]
      continue
    }

    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    set after [mean_port_offset $group $means]
    if {$after >= $before} {
      $input disconnect
      $input connect $current
      estimate_parasitics -placement
      puts [format "port branch %s: %d port registers %.1f ps off the mean, left" \
        $name [llength $group] $before]
      continue
    }
    puts [format "port branch %s: %d port registers from %.1f to %.1f ps off the mean, hung on %s" \
      $name [llength $group] $before $after [$best getName]]

    # Delay buffers left without a load
    set net $current
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set upper [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set net $upper
    }
  }
}

# A register still off the mean after its branch moved, such as one at the end of a long
# wire, is hung on a net of its own clock path, at the register or at the topmost buffer that
# serves it alone.
proc balance_port_registers {block registers limit} {
  source /opt/signoff/sdc.tcl
  set dbu [$block getDbUnitsPerMicron]
  set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  foreach register $registers {
    set before [mean_port_offset [list $register] $means]
    if {$before <= $limit} {
      continue
    }
    set mover [$block findInst $register]
    while {1} {
      set driver [net_driver [[clock_pin_of $mover] getNet]]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set loads 0
      foreach iterm [[[[$driver getInst] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 1} {
        break
      }
      set mover [$driver getInst]
    }
    set input [clock_pin_of $mover]
    set current [$input getNet]
    lassign [$mover getLocation] x y
    set reached [pin_arrivals $register/CLK]
    set at_input [pin_arrivals "[$mover getName]/[[$input getMTerm] getName]"]
    set best ""
    set best_error [expr {$before - 5.0}]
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
      puts [format "port register %s: %.1f ps off the mean, left" $register $before]
      continue
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    set after [mean_port_offset [list $register] $means]
    if {$after >= $before} {
      $input disconnect
      $input connect $current
      estimate_parasitics -placement
      puts [format "port register %s: %.1f ps off the mean, left" $register $before]
      continue
    }
    puts [format "port register %s: from %.1f to %.1f ps off the mean, %s hung on %s" \
      $register $before $after [$mover getName] [$best getName]]
  }
}
