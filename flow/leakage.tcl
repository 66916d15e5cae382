# LEAKAGE RECOVERY
# At SS 100 C an LVT cell leaks about seven times as much as its RVT twin and an SLVT cell about
# six times as much as its LVT twin, so the idle power is mostly leakage there. Cells with setup
# slack to spare move one threshold voltage up per pass, from a large slack down to a small one.
# After each pass, the moves on every path left below the margin are taken back. The twins share
# footprint and pins, so placement stays legal. Clock cells keep their threshold voltage, so
# that the tree's arrivals do not change, and so do the port registers, whose input paths have
# almost no hold margin and whose hold time grows with the threshold voltage. Passes below 65 ps
# left setup violations at the tree stage for little leakage (0.606 against 0.557 mW).
set leakage_margin 30.0
set leakage_thresholds {250 180 130 100 80 65}
set leakage_scene [sta::find_scene slow]

# Next threshold voltage up
proc leakage_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
    return ""
  }
  set twin [expr {$vt eq "SL" ? "${base}L" : "${base}R"}]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc leakage_mw {} {
  set design [sta::design_power $::leakage_scene]
  set total 0.0
  foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
    set total [expr {$total + [lindex [sta::instance_power $inst $::leakage_scene] 2]}]
  }
  return [expr {1e3 * ([lindex $design 2] - $total)}]
}

# Worst setup slack over the data pins of a cell, in ps. A register's clock pin carries the
# slack of the tree, not of the register.
proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "internal" || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set block [ord::get_db_block]
set port_regs [dict create]
foreach name [concat [port_path_registers] [scan_port_registers]] {
  dict set port_regs $name 1
}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [string match ICG* $master] || [leakage_twin $master] eq ""
      || [dict exists $port_regs [$inst getName]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend candidates [$inst getName]
  }
}
puts [format "leakage: %d candidate cells, standard-cell leakage %.4f mW at SS" \
  [llength $candidates] [leakage_mw]]

# Endpoints below the margin, with their slack
proc tight_endpoints {} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $::leakage_margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $end endpoint]] [list $end [get_property $end slack]]
  }
  return $found
}

foreach threshold $leakage_thresholds {
  set tight_before [tight_endpoints]
  # Moves of this pass, chosen on the timing before any of them
  set chosen {}
  foreach name $candidates {
    set master [[[$block findInst $name] getMaster] getName]
    set twin [leakage_twin $master]
    if {$twin ne "" && [cell_slack $name] > $threshold} {
      lappend chosen $name $master $twin
    }
  }
  set moved [dict create]
  foreach {name master twin} $chosen {
    replace_cell [get_cells $name] $twin
    dict set moved $name $master
  }
  estimate_parasitics -placement

  # Take back the moves on paths below the margin
  set taken_back 0
  for {set round 0} {$round < 20} {incr round} {
    # Endpoints that this pass pushed below the margin
    set ends {}
    dict for {endpoint found} [tight_endpoints] {
      lassign $found end slack
      if {![dict exists $tight_before $endpoint] || $slack < [lindex [dict get $tight_before $endpoint] 1] - 0.1} {
        lappend ends $end
      }
    }
    if {[llength $ends] == 0} {
      break
    }

    # A moved cell slows a path when it is on it or loads one of its nets.
    set undo [dict create]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} nearby] || [llength $nearby] == 0} {
          continue
        }
        if {[get_property $pin direction] eq "output"} {
          set nearby [concat $nearby [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]]
        }
        foreach cell $nearby {
          set name [get_full_name $cell]
          if {[dict exists $moved $name]} {
            dict set undo $name 1
          }
        }
      }
    }
    if {[dict size $undo] == 0} {
      break
    }
    foreach name [dict keys $undo] {
      replace_cell [get_cells $name] [dict get $moved $name]
      dict unset moved $name
      incr taken_back
    }
    estimate_parasitics -placement
  }
  set worst [sta::time_sta_ui [sta::worst_slack_scene $leakage_scene max]]
  puts [format "leakage: above %d ps, %d cells moved up, %d taken back, setup WNS %.1f ps, leakage %.4f mW" \
    $threshold [expr {[dict size $moved] + $taken_back}] $taken_back $worst [leakage_mw]]
}

set counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
puts "leakage: cells by threshold voltage $counts"
