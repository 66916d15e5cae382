# Usage: openroad -exit scripts/check_floorplan.tcl from the project's root. DLP_PLACED and
# DLP_SYNTH may name other databases than build/dlp/4_place.odb and build/dlp/1_synth.odb.
set placed [expr {[info exists ::env(DLP_PLACED)] ? $::env(DLP_PLACED) : "build/dlp/4_place.odb"}]
set synthesized [expr {[info exists ::env(DLP_SYNTH)] ? $::env(DLP_SYNTH) : "build/dlp/1_synth.odb"}]
set failures 0

# TARGETS
set target_utilization 53.0
set utilization_tolerance 0.5
set placed_utilization_ceiling 65.0
set maximum_aspect_ratio 1.3
set halo 2.0
set top_signal_layer M7
set supply_pin_layer M9

proc verdict {name passed detail} {
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc microns {value} { expr {double($value) / $::dbu} }

proc read_list {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  return $lines
}

# The port that drives a net through buffers only, or nothing.
proc source_port {net} {
  if {[info exists ::source($net)]} {
    return $::source($net)
  }
  set port ""
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set port [$term getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set port [source_port [$input getNet]]
          }
        }
      }
    }
  }
  set ::source($net) $port
}

read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# UTILIZATION AND ASPECT RATIO
# The outline is held to the synthesized area, with every flop at the area of its scan twin,
# as the floorplan measures it. The placed area only has a ceiling.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synthesized
set netlist_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set twin [$synth_db findMaster [regsub {^DFFHQN(x[0-9])_} [$master getName] {SDFH\1_}]]
  set netlist_area [expr {$netlist_area + [area [expr {$twin ne "NULL" ? $twin : $master}]]}]
}
set utilization [expr {100 * $netlist_area / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% of the core from the synthesized area (target %.1f%%)" $utilization $target_utilization]

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area [$inst getMaster]]}]
}
set placed_utilization [expr {100 * $placed_area / ($core_width * $core_height)}]
verdict placed_area [expr {$placed_utilization <= $placed_utilization_ceiling}] \
  [format "%.2f%% of the core after placement (ceiling %.1f%%)" $placed_utilization $placed_utilization_ceiling]

set aspect_ratio [expr {max($core_width / $core_height, $core_height / $core_width)}]
verdict aspect_ratio [expr {$aspect_ratio <= $maximum_aspect_ratio}] \
  [format "core %.3f x %.3f um, %.3f (at most %.1f)" $core_width $core_height $aspect_ratio $maximum_aspect_ratio]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? [join $turned ", "] : "[llength $macros] macros, all R0 or MY"}]

# KEEP-OUTS
# No row comes within the halo of a macro, and a soft blockage lines the pin edge of each
# macro (west in R0, east in MY).
set crowded {}
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round(($halo - 0.054) * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$row_box xMax] \
        && [$row_box yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$row_box yMax]} {
      lappend crowded [$inst getName]
      break
    }
  }
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set lined 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage isSoft] && [$blockage_box xMin] <= $pin_edge && $pin_edge <= [$blockage_box xMax] \
        && [$blockage_box yMin] < [$box yMax] && [$box yMin] < [$blockage_box yMax]} {
      set lined 1
    }
  }
  if {!$lined} {
    lappend bare [$inst getName]
  }
}
verdict halos [expr {[llength $crowded] == 0}] \
  [expr {[llength $crowded] ? "rows inside the halo of [join $crowded {, }]" : "no row within $halo um of a macro"}]
verdict soft_blockages [expr {[llength $bare] == 0}] \
  [expr {[llength $bare] ? "no soft blockage at the pins of [join $bare {, }]" : "one at the pin edge of every macro"}]

# PINS
# Each edge holds exactly the pins of its file, in the file's order from west to east.
foreach {edge y} [list south [$die yMin] north [$die yMax]] {
  set expected [read_list flow/pins_$edge.txt]
  set found {}
  foreach term [$block getBTerms] {
    set box [$term getBBox]
    if {[$box yMin] == $y || [$box yMax] == $y} {
      lappend found [list [$box xMin] [$term getName]]
    }
  }
  set order [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
  set first ""
  foreach want $expected have $order {
    if {$want ne $have} {
      set first "expected $want, found $have"
      break
    }
  }
  verdict pins_$edge [expr {$first eq ""}] \
    [expr {$first eq "" ? "[llength $order] pins in the order of flow/pins_$edge.txt" : $first}]
}

# SCAN
# Every flop is an SDFH with its test enable on scan_en. The only others allowed are the
# asynchronous-set and -reset flops of the reset synchronizers, which have no scan twin in the
# kit, and the spare flops, which stay off the chains with their test enable and scan input
# tied low.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set loose {}
set synchronizer_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    set enable [[$inst findITerm SE] getNet]
    set scan_input [[$inst findITerm SI] getNet]
    if {$enable ne "NULL" && [tied_low $enable] && $scan_input ne "NULL" && [tied_low $scan_input]} {
      incr spare_flops
      continue
    }
  } elseif {[string match SDFH* $master]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL" && [source_port $enable] eq "scan_en"} {
      incr scan_flops
      continue
    }
  } elseif {[string match DFFASRHQN* $master]} {
    set found 0
    foreach pin {SETN RESETN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [source_port $net] in {rst_n ring_rst_n}} {
        set found 1
      }
    }
    if {$found} {
      incr synchronizer_flops
      continue
    }
  }
  lappend loose "[$inst getName] ($master)"
}
verdict scan_flops [expr {[llength $loose] == 0}] [expr {[llength $loose] \
  ? "[llength $loose] flops are not scan flops on scan_en, such as [lindex $loose 0]" \
  : "$scan_flops scan flops on scan_en, $synchronizer_flops reset synchronizer flops, $spare_flops spare flops off the chains"}]

# ROUTING LAYERS
# The flow's own setting, and the layers of the block's pins.
set setting [regexp -inline {set_routing_layers -signal M[0-9]-(M[0-9])} [join [read_list flow/global_place.tcl] "\n"]]
verdict routing_layers [expr {[lindex $setting 1] eq $top_signal_layer}] \
  "signals routed up to [lindex $setting 1] (top $top_signal_layer)"
set misplaced {}
foreach term [$block getBTerms] {
  set layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach layer $layers {
    if {$supply ? $layer ne $supply_pin_layer : [string range $layer 1 end] > [string range $top_signal_layer 1 end]} {
      lappend misplaced "[$term getName] on $layer"
    }
  }
}
verdict pin_layers [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] \
  ? [join [lrange $misplaced 0 4] ", "] : "signal pins up to $top_signal_layer, supply pins on $supply_pin_layer"}]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
