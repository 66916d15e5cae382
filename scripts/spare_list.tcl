# Usage: openroad -exit scripts/spare_list.tcl from the project's root. DLP_DB may name another
# database than build/dlp/6_final.odb, DLP_SPARE_LIST another list than
# build/dlp/reports/spare_list.txt, DLP_SPARE_DISTANCE another limit than 40 um, and
# DLP_SPARES_TAKEN a file that lists the spares which a metal-only change has put to use, one a line.
set database [expr {[info exists ::env(DLP_DB)] ? $::env(DLP_DB) : "build/dlp/6_final.odb"}]
set list_file [expr {[info exists ::env(DLP_SPARE_LIST)] ? $::env(DLP_SPARE_LIST) : "build/dlp/reports/spare_list.txt"}]
set maximum_distance [expr {[info exists ::env(DLP_SPARE_DISTANCE)] ? $::env(DLP_SPARE_DISTANCE) : 40.0}]
set taken {}
if {[info exists ::env(DLP_SPARES_TAKEN)]} {
  set channel [open $::env(DLP_SPARES_TAKEN)]
  set taken [split [string trim [read $channel]]]
  close $channel
}
set cluster_reach 10.0
set problems {}

proc microns {value} { expr {double($value) / $::dbu} }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc is_tie {inst} {
  regexp {^TIE(LO|HI)} [[$inst getMaster] getName]
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES BY CLUSTER
# A spare is named spare_CLUSTER_KIND_NUMBER.
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} $name -> cluster]} {
    lappend problems "$name names no cluster"
    continue
  }
  dict lappend clusters $cluster $inst
}

# CONNECTIONS
# Every input is on a tie net, whose driver is a spare tie cell and whose loads are spares.
# No output but a tie cell's is connected.
proc tie_net_problem {net} {
  if {[llength [$net getBTerms]]} {
    return "reaches a port"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]]} {
      return "reaches [$inst getName]"
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    }
  }
  if {[llength $drivers] != 1 || ![is_tie [lindex $drivers 0]]} {
    return "is not driven by one tie cell"
  }
  return ""
}

# A taken spare drives a net that reaches other cells, and none of its inputs is on a tie net.
foreach name $taken {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    lappend problems "$name is listed as taken but is no spare"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "$pin of a taken spare is not connected"
    } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
      lappend problems "$pin of a taken spare drives no cell"
    } elseif {![$iterm isOutputSignal] && [tie_net_problem $net] eq ""} {
      lappend problems "$pin of a taken spare is still tied"
    }
  }
}

foreach inst [concat {*}[dict values $clusters]] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [string tolower [$inst getPlacementStatus]], not fixed"
  }
  if {$name in $taken} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[is_tie $inst]} {
        if {$net eq "NULL"} {
          lappend problems "$pin drives nothing"
        } elseif {[set problem [tie_net_problem $net]] ne ""} {
          lappend problems "$pin: [$net getName] $problem"
        }
      } elseif {$net ne "NULL"} {
        lappend problems "$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      lappend problems "$pin is not connected"
    } elseif {[set problem [tie_net_problem $net]] ne ""} {
      lappend problems "$pin is on [$net getName], which $problem"
    }
  }
}

# PLACES
# A cluster's centre is the median of its cells' centres, and none of its cells may lie more
# than cluster_reach from it.
file mkdir [file dirname $list_file]
set channel [open $list_file w]
set centres [dict create]
set flop_points {}
dict for {cluster cells} [lsort -stride 2 -dictionary $clusters] {
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [median $xs]
  set centre_y [median $ys]
  puts $channel [format "cluster %s centre %.3f %.3f cells %d" $cluster [microns $centre_x] \
    [microns $centre_y] [llength $cells]]
  foreach entry [lsort -dictionary -index 0 [lmap inst $cells { list [$inst getName] $inst }]] {
    set inst [lindex $entry 1]
    lassign [centre $inst] x y
    lassign [$inst getLocation] location_x location_y
    puts $channel [string trimright [format "  %-28s %-22s %8.3f %8.3f %-2s %s" [$inst getName] \
      [[$inst getMaster] getName] [microns $location_x] [microns $location_y] [$inst getOrient] \
      [expr {[$inst getName] in $taken ? "taken" : ""}]]]
    set offset [microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    if {$offset > $cluster_reach} {
      lappend problems [format "%s lies %.1f um from the centre of cluster %s (at most %.1f um)" \
        [$inst getName] $offset $cluster $cluster_reach]
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $taken} {
      lappend flop_points $x $y
    }
  }
}
close $channel

# DISTANCE
# The largest Manhattan distance from a row site to the nearest spare flop, sampled every 18
# sites (0.972 um) and at the last site of each row.
set worst 0
set worst_at {0 0}
if {[llength $flop_points]} {
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set y [expr {$row_y + [[$row getSite] getHeight] / 2}]
    set last [expr {[$row getSiteCount] - 1}]
    set samples {}
    for {set site 0} {$site < $last} {incr site 18} {
      lappend samples $site
    }
    lappend samples $last
    foreach site $samples {
      set x [expr {$row_x + $site * $site_width + $site_width / 2}]
      set nearest ""
      foreach {flop_x flop_y} $flop_points {
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
} else {
  lappend problems "no spare flop"
}
set worst [microns $worst]
if {$worst > $maximum_distance} {
  lappend problems [format "a row site at %.1f %.1f is %.1f um from the nearest spare flop (at most %.1f um)" \
    {*}[lmap value $worst_at { microns $value }] $worst $maximum_distance]
}

# SUMMARY
set by_master [dict create]
set area 0.0
set count 0
foreach inst [concat {*}[dict values $clusters]] {
  set master [$inst getMaster]
  dict incr by_master [$master getName]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr count
}
if {$count == 0} {
  lappend problems "no spare cells"
}
dict for {master number} [lsort -stride 2 $by_master] {
  puts [format "spares %5d %s" $number $master]
}
foreach problem [lrange $problems 0 19] {
  puts "spares: $problem"
}
if {[llength $problems] > 20} {
  puts "spares: [expr {[llength $problems] - 20}] more problems"
}
set passed [expr {[llength $problems] == 0}]
puts [format "%s spares %d clusters, %d cells (%d taken), %.2f um2, %d free spare flops, worst distance %.1f um (at most %.1f um), %d problems in %s, list in %s" \
  [expr {$passed ? "PASS" : "FAIL"}] [dict size $clusters] $count [llength $taken] $area [expr {[llength $flop_points] / 2}] \
  $worst $maximum_distance [llength $problems] $database $list_file]
if {!$passed} {
  exit 1
}
