# Usage: openroad -exit scripts/check_gating_share.tcl from the project's root. DLP_DB may name
# another database than build/dlp/4_place.odb (build/dlp/1_synth.odb for the netlist).
set database [expr {[info exists ::env(DLP_DB)] ? $::env(DLP_DB) : "build/dlp/4_place.odb"}]
set minimum_share 85.0

# What drives a clock net through buffers and inverters: "gate NAME" for the output of a
# clock gate, otherwise the port or the cell at which the trace stops.
proc clock_source {net} {
  if {[info exists ::clock_sources($net)]} {
    return $::clock_sources($net)
  }
  set source "undriven [$net getName]"
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set source "port [$term getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set source "gate [$inst getName]"
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
        }
      }
    } else {
      set source "cell [$inst getName] ($master)"
    }
  }
  set ::clock_sources($net) $source
}

read_db $database

# FLOPS BY CLOCK SOURCE
# A spare flop has its clock tied low until a change uses it, and counts as a flop outside
# every clock gate.
set flops 0
set gated 0
set spare_flops 0
array set ungated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set source "unconnected"
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set source [clock_source [$clock_pin getNet]]
  }
  if {[string match "gate *" $source]} {
    incr gated
  } else {
    incr ungated($source)
  }
}

# SHARE
if {$flops == 0} {
  puts "FAIL gating_share no flops in $database"
  exit 1
}
foreach source [lsort [array names ungated]] {
  puts [format "ungated %6d flops on %s" $ungated($source) $source]
}
puts [format "ungated %6d spare flops" $spare_flops]
set share [expr {100.0 * $gated / $flops}]
set passed [expr {$share >= $minimum_share}]
puts [format "%s gating_share %d of %d flops behind clock gates, %.2f%% (at least %.1f%%) in %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $gated $flops $share $minimum_share $database]
if {!$passed} {
  exit 1
}
