source $::env(DLP_ROOT)/flow/session.tcl
read_stage 1_synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# MEASURED CELL AREA
# Every flop becomes its scan twin at placement, so it is counted at the twin's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [regsub {^DFFHQN(x[0-9])_} [$master getName] {SDFH\1_}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline was fixed at RTL freeze (commit acce019) from that netlist's cell and macro
# area at 53% utilization and an aspect ratio of 1.25. The height is 337 row pairs, so that
# every row starts on the same rail, and the width 4,193 sites. The utilization reported at
# the end follows the current netlist.
set core_width 226.422
set core_height 181.980
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set west [microns [$core xMin]]
set south [microns [$core yMin]]
set east [microns [$core xMax]]
set north [microns [$core yMax]]

# MACROS
# Each group is found by master and by the unit that owns it, in name order.
proc macros {master pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master macros matching $pattern, found [llength $found]"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The origin snaps east to the site grid and down to the M4 track pitch of the macro pins.
# A macro flush with the east edge is given a snapped origin already.
proc place {inst x y orientation} {
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc width {inst} { microns [[$inst getMaster] getWidth] }
proc height {inst} { microns [[$inst getMaster] getHeight] }

set section_table [macros fakeram7_128x64 * 1]
set weight_tables [macros fakeram7_64x256 * 2]
set join_buffers [macros fakeram_256x128 *join* 4]
set output_windows [macros fakeram_256x128 *window* 2]

# Join buffers: a row flush with the north edge from the west corner, as two facing pairs.
# The pins of all fakeram macros sit on one long edge, west in R0 and east in MY.
set join_channel 20.0
set x $west
foreach {left right} $join_buffers {
  set y [expr {$north - [height $left]}]
  place $left $x $y MY
  set x [expr {[microns [[$left getBBox] xMax]] + $join_channel}]
  place $right $x $y R0
  set x [microns [[$right getBBox] xMax]]
}
set join_east $x
set join_south [expr {$north - [height [lindex $join_buffers 0]]}]

# Section table: on the west edge under the join-buffer row, pins east. The join buffer's lowest
# pin lies 48 nm above its bottom edge, so flush against the table it stood closer to the table's
# M4 obstruction than M4 spacing allows, the one marker that the tenth pass's ECO route could
# not clear. A gap of 0.96 um (20 M4 tracks) keeps the two apart.
set section_gap 0.96
set section_south [expr {$join_south - $section_gap - [height $section_table]}]
place $section_table $west $section_south MY

# Weight tables: facing across a channel in the north-east, above the precoding array.
set weight_channel 24.0
lassign $weight_tables weight_west weight_east
set weight_south [expr {$north - [height $weight_west]}]
set weight_east_x [expr {0.054 * floor(($east - [width $weight_east]) / 0.054)}]
set weight_x [expr {$weight_east_x - $weight_channel - [width $weight_west]}]
place $weight_west $weight_x $weight_south MY
place $weight_east $weight_east_x $weight_south R0

# Output windows: south-east above the port band, pins west towards the array and read data
# at their south end, nearest the output registers.
set port_band 20.0
set window_channel 20.0
lassign $output_windows window_a window_b
set window_north [expr {$south + $port_band + [height $window_a]}]
set window_b_x [expr {0.054 * floor(($east - [width $window_b]) / 0.054)}]
place $window_b $window_b_x [expr {$south + $port_band}] R0
place $window_a [expr {$window_b_x - $window_channel - [width $window_a]}] [expr {$south + $port_band}] R0

# Rows narrower than 14 um beside a macro get no tap, so no gap may be that narrow.
set minimum_gap 14.0
foreach {name gap} [list \
    "join row to weight tables" [expr {$weight_x - $join_east}] \
    "output windows to weight tables" [expr {$weight_south - $window_north}] \
    "section table to south edge" [expr {$section_south - $south}]] {
  if {$gap < $minimum_gap} {
    error "floorplan: $name leaves [format %.1f $gap] um"
  }
}

# KEEP-OUTS
# Rows stop 2 um short of every macro. A soft blockage lines each pin edge, so that the
# global placer leaves the pins reachable, while repair may still put buffers there. The
# pin channels between facing macros are otherwise open to the logic that the macros serve.
set halo 2.0
set pin_strip 5.0
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

foreach inst [concat $join_buffers [list $section_table] $weight_tables $output_windows] {
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [microns [$box xMax]]
    soft_blockage $edge $bottom [expr {$edge + $pin_strip}] $top
  } else {
    set edge [microns [$box xMin]]
    soft_blockage [expr {$edge - $pin_strip}] $bottom $edge $top
  }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins go on M5 tracks in the order of the pin files, west to east. Both streams spread over
# the south edge. Ring, clocks, resets and scan sit on the north edge in the gap between the
# join-buffer row and the weight tables, where no macro is in the way.
proc read_pins {file} {
  set channel [open $file]
  set pins [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  return $pins
}

proc place_row {pins x0 x1 y} {
  set pitch [expr {($x1 - $x0) / [llength $pins]}]
  if {$pitch < 0.096} {
    error "pins: [llength $pins] pins do not fit between $x0 and $x1 um"
  }
  set index 0
  foreach pin $pins {
    set x [expr {$x0 + ($index + 0.5) * $pitch}]
    set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.240}
    incr index
  }
}

set south_pins [read_pins $::env(DLP_ROOT)/flow/pins_south.txt]
set north_pins [read_pins $::env(DLP_ROOT)/flow/pins_north.txt]
set listed [concat $south_pins $north_pins]
foreach term [$block getBTerms] {
  if {[lsearch -exact $listed [$term getName]] < 0} {
    error "pins: [$term getName] is in no pin file"
  }
}
place_row $south_pins $west $east 0.120
place_row $north_pins [expr {$join_east + $halo}] [expr {$weight_x - $halo}] [expr {$die_height - 0.120}]

# FIGURES
set placed_area [expr {$cell_area + $macro_area}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect ratio %.3f" \
  $die_width $die_height [expr {$east - $west}] [expr {$north - $south}] \
  [expr {($east - $west) / ($north - $south)}]]
puts [format "floorplan: cells %.1f um2 (flops at scan area), macros %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100 * $placed_area / (($east - $west) * ($north - $south))}]]

write_db $build/2_floorplan.odb
