# Usage: env DLP_DB=<database> openroad -no_init -exit scripts/hold_cells.tcl
# Counts the cells named hold* by the pins that they serve: each one is followed forward
# through further hold cells, buffers and inverters to the first other pins. A cell that serves
# several kinds of pin counts in each kind. It also counts the scan links (a scan input and the
# flop whose output reaches it) by where their two clock leaves sit, and how many of each kind
# have a hold cell on them. Prints one line per figure; a database without hold cells or
# without scan inputs fails.
read_db $::env(DLP_DB)
set block [ord::get_db_block]

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $master] || [string match "INV*" $master] || [string match "HB*" $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Kinds of the first non-repeater pins reached from a net.
proc kinds_from {net} {
  set kinds {}
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend todo $out }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend kinds sram
      } elseif {$pin eq "SI"} {
        lappend kinds scan
      } else {
        lappend kinds logic
      }
    }
    if {[llength [$net getBTerms]]} { lappend kinds port }
  }
  return [lsort -unique $kinds]
}

set count {sram 0 scan 0 logic 0 port 0}
set cells 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} { continue }
  incr cells
  set out [output_net $inst]
  if {$out eq "NULL"} { continue }
  foreach kind [kinds_from $out] { dict incr count $kind }
}
if {$cells == 0} {
  puts "FAIL hold_cells: no cell named hold* in $::env(DLP_DB)"
  exit 1
}
puts "hold_cells: $cells cells named hold*"
foreach kind {sram scan logic port} {
  puts "hold_cells: serving $kind [dict get $count $kind]"
}

# SCAN LINKS
# Clock leaf: the net on the flop's clock pin. Clock gate: the nearest clock gate or root gate
# above it (an instance whose master starts with ICG), or the port.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return port }
    if {[string match "ICG*" [[$driver getMaster] getName]]} { return [$driver getName] }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} { return port }
    set net $next
  }
  return deep
}

set links {same_leaf 0 same_gate 0 other_gate 0}
set held {same_leaf 0 same_gate 0 other_gate 0}
set gate_cache {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} { continue }
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} { continue }
  # Back from SI through repeaters to a flop output.
  set net [$si getNet]
  set has_hold 0
  set source "NULL"
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { break }
    set dinst [$driver getInst]
    if {[string match "hold*" [$dinst getName]]} { set has_hold 1 }
    if {[is_repeater $dinst]} {
      set next "NULL"
      foreach iterm [$dinst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
      }
      if {$next eq "NULL"} { break }
      set net $next
      continue
    }
    set source $dinst
    break
  }
  if {$source eq "NULL"} { continue }
  set sclk [$source findITerm CLK]
  if {$sclk eq "NULL" || [$sclk getNet] eq "NULL"} { continue }
  set leaf_a [[$clk getNet] getName]
  set leaf_b [[$sclk getNet] getName]
  foreach leaf [list $leaf_a $leaf_b] net [list [$clk getNet] [$sclk getNet]] {
    if {![dict exists $gate_cache $leaf]} { dict set gate_cache $leaf [clock_gate_of $net] }
  }
  if {$leaf_a eq $leaf_b} {
    set kind same_leaf
  } elseif {[dict get $gate_cache $leaf_a] eq [dict get $gate_cache $leaf_b]} {
    set kind same_gate
  } else {
    set kind other_gate
  }
  dict incr links $kind
  if {$has_hold} { dict incr held $kind }
}
set total 0
foreach kind {same_leaf same_gate other_gate} { incr total [dict get $links $kind] }
if {$total == 0} {
  puts "FAIL hold_cells: no scan link traced in $::env(DLP_DB)"
  exit 1
}
foreach kind {same_leaf same_gate other_gate} {
  puts "hold_cells: scan links $kind [dict get $links $kind], with a hold cell [dict get $held $kind]"
}
