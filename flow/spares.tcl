source $::env(DLP_ROOT)/flow/session.tcl
read_stage 4_2_scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }

# FLAVORS
# A metal-only change cannot change a threshold flavor, so the spare flop takes the flavor of
# the design's flops and the gates and ties take the one that most of its logic has.
set flop_flavors [dict create]
set logic_flavors [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> kind flavor]
      || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $kind]} {
    continue
  }
  if {[string match SDFH* $kind]} {
    dict incr flop_flavors $flavor
  } else {
    dict incr logic_flavors $flavor
  }
}
set flop_flavor [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_flavors] 0]
set logic_flavor [lindex [lsort -stride 2 -index 1 -integer -decreasing $logic_flavors] 0]
puts "spares: flops in $flop_flavor, gates and ties in $logic_flavor"

# MIX
# Each entry is a name and a master. A grid cluster covers one new state bit with its load
# enable and compare, or an inverted, gated or qualified enable. The clusters beside the
# parser, the ring and the egress take two of everything.
proc master_of {kind} {
  set flavor [expr {[string match SDFH* $kind] ? $::flop_flavor : $::logic_flavor}]
  set master [$::db findMaster ${kind}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    error "spares: no master ${kind}_ASAP7_75t_$flavor"
  }
  return $master
}

set grid_mix {flop SDFHx1 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 xnor2 XNOR2x2
  aoi22 AOI22x1 oai22 OAI22x1 inv INVx1 inv INVx1 buf BUFx2}
set unit_mix [concat $grid_mix $grid_mix {xor2 XOR2x2}]

# ROW SITES
# Each row height keeps a string with one character a site across the core: 0 for a free
# site and 1 for a used one. A cell is marked with the site of padding that the placer keeps
# on each side, so a spare needs a run of free sites one wider than itself on each side.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns [expr {[$core dx] / $site_width}]
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
}
set sites [dict create]
dict for {y rows} $rows_at {
  set line [string repeat 1 $columns]
  foreach row $rows {
    set first [expr {([[$row getBBox] xMin] - [$core xMin]) / $site_width}]
    set line [string replace $line $first [expr {$first + [$row getSiteCount] - 1}] \
      [string repeat 0 [$row getSiteCount]]]
  }
  dict set sites $y $line
}

proc mark {y first last} {
  if {![dict exists $::sites $y]} {
    return
  }
  set first [expr {max($first, 0)}]
  set last [expr {min($last, $::columns - 1)}]
  if {$last >= $first} {
    dict set ::sites $y [string replace [dict get $::sites $y] $first $last \
      [string repeat 1 [expr {$last - $first + 1}]]]
  }
}

proc mark_box {box padding} {
  set first [expr {([$box xMin] - [$::core xMin]) / $::site_width - $padding}]
  set last [expr {([$box xMax] - [$::core xMin] + $::site_width - 1) / $::site_width - 1 + $padding}]
  set start [expr {[$::core yMin] + ([$box yMin] - [$::core yMin]) / $::row_height * $::row_height}]
  for {set y $start} {$y < [$box yMax]} {incr y $::row_height} {
    mark $y $first $last
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    mark_box [$inst getBBox] 1
  }
}
# The soft blockages keep the macro pin channels for routing.
foreach blockage [$block getBlockages] {
  mark_box [$blockage getBBox] 0
}

# The free place nearest a point for a master, within a growing square around it.
proc free_place {master x y} {
  set width [expr {[$master getWidth] / $::site_width}]
  set centre_column [expr {($x - [$::core xMin]) / $::site_width - $width / 2}]
  for {set reach 2} {$reach <= 20} {incr reach 2} {
    set reach_dbu [expr {$reach * $::dbu}]
    set reach_columns [expr {$reach_dbu / $::site_width}]
    set best ""
    dict for {row_y line} $::sites {
      set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
      if {$dy > $reach_dbu} {
        continue
      }
      set first [expr {max(0, $centre_column - $reach_columns)}]
      set window [string range $line $first [expr {$centre_column + $reach_columns + $width}]]
      foreach run [regexp -all -inline -indices "0{[expr {$width + 2}],}" $window] {
        lassign $run start end
        set column [expr {min(max($centre_column, $first + $start + 1), $first + $end - $width)}]
        set cost [expr {abs($column - $centre_column) * $::site_width + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $column $row_y]
        }
      }
    }
    if {$best ne ""} {
      lassign $best cost column row_y
      mark $row_y [expr {$column - 1}] [expr {$column + $width}]
      return [list [expr {[$::core xMin] + $column * $::site_width}] $row_y]
    }
  }
  error "spares: no free place for [$master getName] within 20 um of [microns $x] [microns $y]"
}

# The orientation of the row at a height.
proc row_orient {y} {
  [lindex [dict get $::rows_at $y] 0] getOrient
}

# The nearest point of any row, for a point inside a macro or its halo.
proc nearest_row_point {x y} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set near_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set near_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  lrange $best 1 2
}

# CLUSTERS
# One tie cell holds every input of a cluster low, or two in the larger clusters. The flop's
# clock is tied too, so that the tree builder does not take it as a sink. Outputs stay open.
set tie_master [master_of TIELOx1]
set clusters {}
proc build_cluster {name x y mix ties} {
  lassign [nearest_row_point $x $y] x y
  set cells {}
  set tie_nets {}
  for {set index 0} {$index < $ties} {incr index} {
    set net [odb::dbNet_create $::block spare_${name}_tie_lo_$index]
    set tie [odb::dbInst_create $::block $::tie_master spare_${name}_tielo_$index]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
    lappend cells $tie
  }
  set counts [dict create]
  set position 0
  foreach {kind master_name} $mix {
    set master [master_of $master_name]
    dict incr counts $kind
    set inst [odb::dbInst_create $::block $master spare_${name}_${kind}_[dict get $counts $kind]]
    set net [lindex $tie_nets [expr {$position % $ties}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $inst
    incr position
  }
  # The flops go first, as the widest cells, then the rest in order, each on the free place
  # nearest the cluster's point.
  set ordered [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $cells]
  foreach inst $ordered {
    lassign [free_place [$inst getMaster] $x $y] cell_x cell_y
    $inst setOrient [row_orient $cell_y]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
  }
  lappend ::clusters [list $name $x $y $cells]
}

# Grid clusters: a checkerboard of columns and rows about 30 um apart (28.3 and 26.0 um here),
# with its outer points on the core's edges. In open rows no site is then further from a point
# than half the sum of the two steps, about 27 um (Manhattan). A point inside a macro or its
# halo moves to the nearest row, unless another cluster already stands within 10 um there.
set pitch [expr {30.0 * $dbu}]
set across [expr {int(ceil([$core dx] / $pitch))}]
set up [expr {int(ceil([$core dy] / $pitch))}]
set index 0
for {set row 0} {$row <= $up} {incr row} {
  for {set column [expr {$row % 2}]} {$column <= $across} {incr column 2} {
    set x [expr {[$core xMin] + $column * [$core dx] / $across}]
    set y [expr {[$core yMin] + $row * [$core dy] / $up}]
    lassign [nearest_row_point $x $y] row_x row_y
    set crowded 0
    foreach cluster $clusters {
      lassign $cluster name other_x other_y
      if {abs($row_x - $other_x) + abs($row_y - $other_y) < 10 * $dbu} {
        set crowded 1
      }
    }
    if {!$crowded} {
      build_cluster [format c%02d $index] $row_x $row_y $grid_mix 1
      incr index
    }
  }
}

# Unit clusters at the centre of the parser's own registers, of the ring node and its
# crossing, and of the egress.
foreach {name pattern} {
  parser {^parser\.[^.]+$}
  ring {^(ring_node|config_cdc)\.}
  egress {^array\.u_egress\.}
} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    incr count
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$count == 0} {
    error "spares: no instance matches $pattern"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  puts [format "spares: %s centre of %d instances at %.1f %.1f" $name $count [microns $x] [microns $y]]
  build_cluster $name $x $y $unit_mix 2
}

# COVERAGE
# The largest Manhattan distance from a row site to the nearest spare flop, sampled every 18
# sites (0.972 um) and at the last site of each row, as {distance x y}.
proc farthest_site {flop_points} {
  set worst {0 0 0}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    set y [expr {$row_y + $::row_height / 2}]
    set last [expr {[$row getSiteCount] - 1}]
    set samples {}
    for {set site 0} {$site < $last} {incr site 18} {
      lappend samples $site
    }
    lappend samples $last
    foreach site $samples {
      set x [expr {$row_x + $site * $::site_width + $::site_width / 2}]
      set nearest ""
      foreach {flop_x flop_y} $flop_points {
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return $worst
}

proc flop_points {} {
  set points {}
  foreach cluster $::clusters {
    foreach inst [lindex $cluster 3] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return $points
}

# A site more than 30 um from every spare flop gets a grid cluster of its own, which keeps a
# margin against the 40 um that the spare list check allows. Points that a macro moved to
# its edge leave such sites beside the macro.
set margin_distance [expr {30 * $dbu}]
while {1} {
  lassign [farthest_site [flop_points]] worst worst_x worst_y
  if {$worst <= $margin_distance} {
    break
  }
  puts [format "spares: %.1f um from a spare flop at %.1f %.1f, cluster c%02d added there" \
    [microns $worst] [microns $worst_x] [microns $worst_y] $index]
  build_cluster [format c%02d $index] $worst_x $worst_y $grid_mix 1
  incr index
}

# LEGALIZE AND FIX
# The spares already sit on free sites, so the placer should move nothing. They are then
# fixed, and the gates and ties get dont_touch, so that repair and the tree leave them alone.
# The flops stay free of dont_touch, which would stop the tree builder (ODB-0370), and keep
# their clock on the tie net. The supplies are joined first, because global_connect skips a
# dont_touch cell.
detailed_placement
check_placement -verbose
global_connect
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lappend spares $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# SUMMARY
lassign [farthest_site [flop_points]] worst worst_x worst_y
set by_master [dict create]
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr by_master [$master getName]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach cluster $clusters {
  lassign $cluster name x y cells
  puts [format "spares: cluster %s at %.1f %.1f, %d cells" $name [microns $x] [microns $y] [llength $cells]]
}
dict for {master count} [lsort -stride 2 $by_master] {
  puts [format "spares: %4d %s" $count $master]
}
puts [format "spares: %d clusters, %d cells, %.2f um2 (%.2f%% of the core)" [llength $clusters] \
  [llength $spares] $area [expr {100 * $area / [microns [$core dx]] / [microns [$core dy]]}]]
puts [format "spares: worst distance from a row site to a spare flop %.1f um, at %.1f %.1f" \
  [microns $worst] [microns $worst_x] [microns $worst_y]]

write_db $build/4_3_spares.odb
