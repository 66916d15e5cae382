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
    if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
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

# In the functional mode the scan ports have budgets from the mean arrival too, so the first
# and last register of each core chain are registers on port paths.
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
