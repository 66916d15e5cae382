# Usage: openroad -exit scripts/power_reports.tcl from the project's root, as run by make
# power-reports, which sets DLP_DB, DLP_SPEF, DLP_CHECK_WORK (the power check's work folder, with
# each run's log and activity file) and DLP_POWER_REPORTS.
set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(DLP_CHECK_WORK)
set reports $::env(DLP_POWER_REPORTS)
set runs {full partial idle}

# RUNS
# Only a run that passed on the bench at the core clock's period gives activity.
foreach run $runs {
  set log $work/$run.log
  if {[catch {open $log} channel]} {
    puts "FAIL power_reports: $log cannot be read"
    exit 1
  }
  set text [read $channel]
  close $channel
  if {![regexp -line {^BENCH PASS$} $text] || ![string match "*clk period 0.8138 ns*" $text]} {
    puts "FAIL power_reports: the $run run did not pass at 813.8 ps, see $log"
    exit 1
  }
  if {![file exists $work/$run.saif] || [file size $work/$run.saif] == 0} {
    puts "FAIL power_reports: $work/$run.saif is missing or empty"
    exit 1
  }
}

# SLOW LIBRARIES
# Power is quoted at SS 0.63 V 100 C, the corner of the power targets and of the power check.
# The SRAM views are typical only.
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND PARASITICS
read_db $::env(DLP_DB)
set ::clock_tree_built 1
read_sdc flow/dlp_func.sdc
if {$::env(DLP_SPEF) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(DLP_SPEF)
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]

# CELL CLASSES
# The clock tree is every cell reached from a clock port before a register's or a macro's clock
# pin: the root and leaf gates and the buffers, inverters and dummy loads around them. Its
# buffers are split by whether a gate lies above them, because those with none run in every mode.
set class [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict set class [$inst getName] sram
  } elseif {[string match ICG* $master]} {
    set root [regexp {^[a-z]+_gate\.gate$} [$inst getName]]
    dict set class [$inst getName] [expr {$root ? "root clock gates" : "leaf clock gates"}]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict set class [$inst getName] registers
  }
}
# The branch of a tree net is the root gate above it, or the port when there is none.
set pending {}
foreach name {clk ring_clk} {
  lappend pending [list [[$block findBTerm $name] getNet] 0 $name]
}
set seen {}
set net_branch [dict create]
set cell_branch [dict create]
while {[llength $pending] != 0} {
  lassign [lindex $pending end] net gated branch
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  dict set net_branch [$net getName] $branch
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set kind [expr {[dict exists $class $name] ? [dict get $class $name] : ""}]
    if {$kind in {registers sram}} {
      continue
    }
    if {$kind eq ""} {
      dict set class $name [expr {$gated ? "gated clock buffers" : "free-running clock buffers"}]
    }
    set below [expr {$gated || [string match "*clock gates" $kind]}]
    set next [expr {$kind eq "root clock gates" ? [lindex [split $name .] 0] : $branch}]
    dict set cell_branch $name $branch
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $below $next]
      }
    }
  }
}

# Registers and macros take the branch of their clock pin's net.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $class $name] || [dict get $class $name] ni {registers sram}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $net_branch [$net getName]]} {
      dict set cell_branch $name [dict get $net_branch [$net getName]]
      break
    }
  }
}

# UNITS
# Registers and macros keep their place in the RTL in their names, so they give the units: the
# top-level instance and, below it, the path to the register without generate indices. Any other
# cell takes the unit of the cells that it drives, or "several" when these differ, and a cell
# that drives only ports or nothing takes the unit of its drivers.
proc place_of {name} {
  set parts [split [regsub -all {\[[0-9]+\]} [string map {\\ {}} $name] {}] .]
  if {[llength $parts] < 2} {
    return top
  }
  join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .
}

proc merged {places} {
  set places [lsort -unique $places]
  if {[llength $places] == 1} {
    return [lindex $places 0]
  }
  set units [lsort -unique [lmap place $places { lindex [split $place .] 0 }]]
  if {[llength $units] == 1} {
    return "[lindex $units 0].several"
  }
  return several
}

set place [dict create]
set loads [dict create]
set drivers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {[dict exists $class $name] && [dict get $class $name] in {registers sram}} {
    dict set place $name [place_of $name]
    continue
  }
  dict set loads $name {}
  dict set drivers $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} {
        continue
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        dict lappend loads $name $other_name
      } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
        dict lappend drivers $name $other_name
      }
    }
  }
}

# Cells whose loads lead to no register or macro are labelled last, from their drivers.
set dead [dict create]
set pending {}
dict for {name found} $loads {
  if {[llength $found] == 0} {
    lappend pending $name
  }
}
while {[llength $pending] != 0} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $dead $name]} {
    continue
  }
  dict set dead $name 1
  foreach driver [dict get $drivers $name] {
    if {![dict exists $loads $driver] || [dict exists $dead $driver]} {
      continue
    }
    set live 0
    foreach load [dict get $loads $driver] {
      if {![dict exists $dead $load]} {
        set live 1
        break
      }
    }
    if {!$live} {
      lappend pending $driver
    }
  }
}

# The rest are labelled from the registers backwards: a cell is ready when all its live loads
# are labelled.
set waiting [dict create]
set ready {}
dict for {name found} $loads {
  if {[dict exists $dead $name]} {
    continue
  }
  set live {}
  foreach load [lsort -unique $found] {
    if {![dict exists $dead $load]} {
      lappend live $load
    }
  }
  dict set loads $name $live
  set count 0
  foreach load $live {
    if {![dict exists $place $load]} {
      incr count
    }
  }
  dict set waiting $name $count
  if {$count == 0} {
    lappend ready $name
  }
}
while {[llength $ready] != 0} {
  set name [lindex $ready end]
  set ready [lrange $ready 0 end-1]
  dict set place $name [merged [lmap load [dict get $loads $name] { dict get $place $load }]]
  foreach driver [lsort -unique [dict get $drivers $name]] {
    if {[dict exists $waiting $driver] && ![dict exists $place $driver]} {
      dict incr waiting $driver -1
      if {[dict get $waiting $driver] == 0} {
        lappend ready $driver
      }
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name found} $drivers {
    if {[dict exists $place $name]} {
      continue
    }
    set known {}
    foreach driver $found {
      if {[dict exists $place $driver]} {
        lappend known [dict get $place $driver]
      }
    }
    if {[llength $known] != 0} {
      dict set place $name [merged $known]
      set changed 1
    }
  }
}

# STANDARD CELLS AND MACROS
set cells {}
foreach cell [get_cells *] {
  if {[$cell liberty_cell] eq "NULL"} {
    continue
  }
  set name [[sta::sta_to_db_inst $cell] getName]
  set kind [expr {[dict exists $class $name] ? [dict get $class $name] : "combinational"}]
  set where [expr {[dict exists $place $name] ? [dict get $place $name] : "several"}]
  lappend cells [list $cell $name $kind $where]
}

proc table {title rows} {
  set lines [list $title]
  lappend lines [format "  %-40s %10s %10s %10s %10s" "" internal switching leakage total]
  foreach {label figures} $rows {
    lappend lines [format "  %-40s %10.4f %10.4f %10.4f %10.4f" $label {*}$figures]
  }
  join $lines "\n"
}

proc add {dictionary key figures} {
  upvar $dictionary sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0.0 0.0 0.0 0.0}
  }
  dict set sums $key [lmap sum [dict get $sums $key] part $figures { expr {$sum + 1e3 * $part} }]
}

# EACH RUN
# Each activity file covers every pin of the netlist, so the next run replaces all of it.
foreach run $runs {
  read_saif -scope TOP/dlp_tb/dut $work/$run.saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    puts "FAIL power_reports: the annotation of the $run run cannot be read"
    exit 1
  }

  set by_class [dict create]
  set by_unit [dict create]
  set by_place [dict create]
  set by_unit_class [dict create]
  set by_unit_cells [dict create]
  set by_branch [dict create]
  set ranked {}
  foreach entry $cells {
    lassign $entry cell name kind where
    set figures [lrange [sta::instance_power $cell $scene] 0 3]
    add by_class $kind $figures
    add by_unit [lindex [split $where .] 0] $figures
    add by_place $where $figures
    add by_unit_class "[lindex [split $where .] 0] $kind" $figures
    if {$kind ne "sram" && [dict exists $cell_branch $name]} {
      set label [expr {[string match delaybuf_* $name] ? "delay buffers" : $kind}]
      add by_branch "[dict get $cell_branch $name] $label" $figures
      add by_branch "[dict get $cell_branch $name] standard cells" $figures
    }
    if {$kind ne "sram"} {
      add by_class "standard cells" $figures
      add by_unit_cells [lindex [split $where .] 0] $figures
      lappend ranked [list [lindex $figures 3] $name $kind]
    }
  }
  set power($run) [lindex [dict get $by_class "standard cells"] 3]
  set classes($run) $by_class
  set units($run) $by_unit_cells
  set branches($run) $by_branch

  set file $reports/$run.rpt
  set channel [open $file w]
  puts $channel "Power of the $run run in mW at SS 0.63 V 100 C"
  puts $channel "database $::env(DLP_DB)"
  puts $channel "parasitics $::env(DLP_SPEF)"
  puts $channel "activity $work/$run.saif"
  puts $channel [format "annotated pins %d of %d (%.2f%%)\n" $annotated [expr {$annotated + $missing}] \
    [expr {100.0 * $annotated / max(1, $annotated + $missing)}]]
  close $channel

  sta::redirect_file_append_begin $file
  report_power -digits 4
  sta::redirect_file_end

  set channel [open $file a]
  set rows {}
  foreach kind {"free-running clock buffers" "root clock gates" "gated clock buffers" "leaf clock gates" registers combinational "standard cells" sram} {
    if {[dict exists $by_class $kind]} {
      lappend rows $kind [dict get $by_class $kind]
    }
  }
  puts $channel "\n[table "By class of cell" $rows]"
  set rows {}
  foreach unit [lsort [dict keys $by_unit]] {
    lappend rows $unit [dict get $by_unit $unit]
  }
  puts $channel "\n[table "By top-level unit, SRAM included" $rows]"
  set rows {}
  foreach key [lsort [dict keys $by_unit_class]] {
    lappend rows $key [dict get $by_unit_class $key]
  }
  puts $channel "\n[table "By top-level unit and class" $rows]"
  set rows {}
  foreach key [lsort [dict keys $by_branch]] {
    lappend rows $key [dict get $by_branch $key]
  }
  puts $channel "\n[table "By clock branch and class, clock tree and registers only" $rows]"
  set rows {}
  foreach key [lsort [dict keys $by_place]] {
    lappend rows $key [dict get $by_place $key]
  }
  puts $channel "\n[table "By unit and block below it" $rows]"
  puts $channel "\nHighest standard cells (mW)"
  foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 19] {
    lassign $item total name kind
    puts $channel [format "  %10.4f  %-16s %s" [expr {1e3 * $total}] $kind $name]
  }
  close $channel
  puts [format "power_reports: %s standard cells %.4f mW, written to %s" $run $power($run) $file]
}

# SUMMARY
# Standard-cell power of each class and unit in the three runs, and its share of full load.
set file $reports/summary.rpt
set channel [open $file w]
puts $channel "Standard-cell power in mW at SS 0.63 V 100 C, SRAM macros apart"
puts $channel "database $::env(DLP_DB)\n"
puts $channel [format "  %-28s %9s %9s %9s %9s %9s" "" full partial idle partial% idle%]
foreach {heading source keys} [list class classes {"free-running clock buffers" "root clock gates" "gated clock buffers" "leaf clock gates" registers combinational "standard cells"} \
    unit units [lsort [dict keys $units(full)]] \
    "clock branch" branches [lsort [dict keys $branches(full)]]] {
  puts $channel "  by $heading"
  foreach key $keys {
    set figures {}
    foreach run $runs {
      set table [set ${source}($run)]
      lappend figures [expr {[dict exists $table $key] ? [lindex [dict get $table $key] 3] : 0.0}]
    }
    lassign $figures full partial idle
    puts $channel [format "  %-28s %9.4f %9.4f %9.4f %8.2f%% %8.2f%%" $key $full $partial $idle \
      [expr {100.0 * $partial / max(1e-9, $full)}] [expr {100.0 * $idle / max(1e-9, $full)}]]
  }
}
close $channel
puts [format "power_reports: idle %.2f%% and partial %.2f%% of full-load standard-cell power, summary in %s" \
  [expr {100.0 * $power(idle) / $power(full)}] [expr {100.0 * $power(partial) / $power(full)}] $file]
