# DECAP
# Decap cells fill part of the free row sites before the final global route, so that the
# router sees them. Every cell keeps two free sites on each side, which the placer's padding of
# one site a side needs, and a clock driver keeps eight, room to take the next larger buffer in
# place (BUFx12 to BUFx16f is six sites wider), as slew repair on release 1.1 did to ten of them.
# Within 1 um and one row of a clock driver, a MAC register or a cell that drives one, the gaps
# are filled completely. Elsewhere a gap takes decap in half of its length, from its left end,
# and keeps at least ten free sites, so that the ECO stages find room for buffers near every
# cell. On the release 1.1 tree, a reach of 2 um and seven rows took 19% of the core and left
# half of the cells without such room within 2 um.
set decap_flavor R
set decap_keep 2
set decap_driver_keep 8
set decap_reach 1.0
set decap_reach_rows 1
set decap_share 0.5
set decap_room 10

set decap_block [ord::get_db_block]
set decap_dbu [$decap_block getDbUnitsPerMicron]
set decap_core [$decap_block getCoreArea]
set decap_site [[[lindex [$decap_block getRows] 0] getSite] getWidth]
set decap_height [[[lindex [$decap_block getRows] 0] getSite] getHeight]
set decap_masters {}
foreach size {10 6 4 2 1} {
  set master [[ord::get_db] findMaster DECAPx${size}_ASAP7_75t_$decap_flavor]
  lappend decap_masters [list [expr {[$master getWidth] / $decap_site}] $master]
}
set decap_smallest [lindex $decap_masters end 0]

proc decap_column {x} {
  expr {($x - [$::decap_core xMin]) / $::decap_site}
}

# Clock drivers and MAC cells: the drivers of the clock nets, the MAC registers and the cells
# that drive their inputs.
set clock_drivers [dict create]
foreach net [$decap_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set mac_cells [dict create]
foreach inst [$decap_block getInsts] {
  if {![string match {array.g_lane*.u_mac.*} [$inst getName]]} {
    continue
  }
  dict set mac_cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set mac_cells [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
}
puts "decap: [dict size $clock_drivers] clock drivers, [dict size $mac_cells] MAC cells"

# Each row height keeps a string with one character a site across the core, 1 where a site
# lies within the reach of such a cell.
set decap_columns [expr {[$decap_core dx] / $decap_site}]
set decap_near [dict create]
set reach_columns [expr {round($decap_reach * $decap_dbu / $decap_site)}]
foreach inst [concat [dict values $clock_drivers] [dict values $mac_cells]] {
  set box [$inst getBBox]
  set first [expr {max(0, [decap_column [$box xMin]] - $reach_columns)}]
  set last [expr {min($decap_columns - 1, [decap_column [$box xMax]] + $reach_columns)}]
  for {set step -$decap_reach_rows} {$step <= $decap_reach_rows} {incr step} {
    set y [expr {[$box yMin] + $step * $decap_height}]
    if {![dict exists $decap_near $y]} {
      dict set decap_near $y [string repeat 0 $decap_columns]
    }
    dict set decap_near $y [string replace [dict get $decap_near $y] $first $last \
      [string repeat 1 [expr {$last - $first + 1}]]]
  }
}

# Cells and soft blockages in each row height, as {first last-plus-one clock-driver} columns.
set decap_used [dict create]
foreach inst [$decap_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set driver [dict exists $clock_drivers [$inst getName]]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $decap_height} {
    dict lappend decap_used $y [list [decap_column [$box xMin]] [decap_column [$box xMax]] $driver]
  }
}
foreach blockage [$decap_block getBlockages] {
  set box [$blockage getBBox]
  set y [expr {[$decap_core yMin] + ([$box yMin] - [$decap_core yMin]) / $decap_height * $decap_height}]
  for {} {$y < [$box yMax]} {incr y $decap_height} {
    dict lappend decap_used $y [list [decap_column [$box xMin]] [decap_column [$box xMax]] 0]
  }
}

# FILL
set decap_count 0
set decap_near_count 0
set decap_area 0.0
foreach row [$decap_block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_first [decap_column [$box xMin]]
  set row_end [expr {$row_first + [$row getSiteCount]}]
  set used {}
  if {[dict exists $decap_used $y]} {
    set used [dict get $decap_used $y]
  }
  set near ""
  if {[dict exists $decap_near $y]} {
    set near [dict get $decap_near $y]
  }
  set start $row_first
  set left_driver 0
  foreach cell [concat [lsort -integer -index 0 $used] [list [list $row_end $row_end 0]]] {
    lassign $cell cell_first cell_end right_driver
    if {$cell_end <= $row_first || $cell_first > $row_end} {
      continue
    }
    set gap_first [expr {$start + ($left_driver ? $decap_driver_keep : $decap_keep)}]
    set gap_end [expr {min($cell_first, $row_end) - ($right_driver ? $decap_driver_keep : $decap_keep)}]
    if {$gap_end - $gap_first >= $decap_smallest} {
      if {$near eq ""} {
        set zones [string repeat 0 [expr {$gap_end - $gap_first}]]
      } else {
        set zones [string range $near $gap_first [expr {$gap_end - 1}]]
      }
      foreach run [regexp -all -inline -indices {1+|0+} $zones] {
        lassign $run run_first run_last
        set close [string index $zones $run_first]
        set column [expr {$gap_first + $run_first}]
        set length [expr {$run_last - $run_first + 1}]
        if {!$close} {
          set length [expr {min(int($length * $decap_share), $length - $decap_room)}]
        }
        foreach entry $decap_masters {
          lassign $entry width master
          while {$length >= $width} {
            set inst [odb::dbInst_create $decap_block $master decap_$decap_count]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {[$decap_core xMin] + $column * $decap_site}] $y
            $inst setPlacementStatus PLACED
            incr column $width
            incr length -$width
            incr decap_count
            incr decap_near_count $close
            set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $decap_dbu / $decap_dbu}]
          }
        }
      }
    }
    if {$cell_end > $start} {
      set start $cell_end
      set left_driver $right_driver
    }
  }
}
global_connect
check_placement -verbose

set core_area [expr {double([$decap_core dx]) * [$decap_core dy] / $decap_dbu / $decap_dbu}]
puts [format "decap: %d cells, %.1f um2, %.2f%% of the core area (%.1f um2); %d of them within %.1f um and %d row of a clock driver or MAC cell" \
  $decap_count $decap_area [expr {100 * $decap_area / $core_area}] $core_area $decap_near_count $decap_reach $decap_reach_rows]
