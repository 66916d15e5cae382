# Usage: openroad -exit scripts/check_views_timing.tcl from the project's root, as run by
# scripts/check_views.sh, which sets DLP_VIEWS, DLP_MODE and DLP_FLOW_LOG.
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(DLP_VIEWS)
set mode $::env(DLP_MODE)
set sdc_key views_${mode}_sdc
set tolerance 3.0                ;# ps, between this run's setup slack and the flow's

# SLOW CORNER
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

# NETLIST
# OpenROAD links against the kit's LEFs, which give it the technology.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x128} {
  read_lef -library $platform/lef/$macro.lef
}
if {[catch {read_verilog $views/dlp.v; link_design dlp} message]} {
  puts "FAIL views_netlist: $views/dlp.v does not link ($message)"
  exit 1
}
set port_count [llength [get_ports *]]
set instance_count [llength [get_cells *]]

# PARASITICS
# A driver without parasitics passes only when its net has no load: the clock tree's dummy
# loads and the unused SRAM outputs.
if {[catch {read_spef $views/dlp.spef} message]} {
  puts "FAIL views_spef: $views/dlp.spef does not load ($message)"
  exit 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
set unknown {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unknown $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported] || $reported != $unannotated} {
  puts "FAIL views_spef: the annotation report cannot be read"
} elseif {[llength $unknown] != 0} {
  puts "FAIL views_spef: [llength $unknown] unannotated drivers cannot be found, first [lindex $unknown 0]"
} elseif {[llength $loaded] != 0} {
  puts "FAIL views_spef: [llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"
} elseif {$mode eq "func"} {
  puts "PASS views_spef: every loaded net annotated, $unannotated drivers without a load have no parasitics"
}

# CONSTRAINTS
# The view must stand alone, and a pattern in it that matches nothing fails it.
set channel [open $views/dlp_$mode.sdc]
set text [read $channel]
close $channel
set problems {}
if {[regexp -line {^\s*source\s} $text]} {
  lappend problems "it sources another file"
}
set case_value [dict get {func 0 shift 1} $mode]
if {![regexp -line "^set_case_analysis $case_value \\\[get_ports \\{scan_en\\}\\\]" $text]} {
  lappend problems "scan_en is not held at $case_value"
}
sta::redirect_string_begin
set code [catch {read_sdc $views/dlp_$mode.sdc} message]
set messages [sta::redirect_string_end]
if {$code} {
  lappend problems "it does not load ($message)"
}
foreach line [split $messages "\n"] {
  if {[string match "*not found*" $line]} {
    lappend problems $line
  }
}
set periods {}
foreach name {clk ring_clk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    lappend problems "no clock $name"
  } else {
    lappend periods [format "%s %.1f ps" $name [get_property $clock period]]
  }
}

# An ICG whose test enable is held at 1 passes no edge in OpenSTA, so the endpoints are judged in
# the functional mode only.
# The spare flops have their clock tied low until a metal-only change uses them, so they are
# the only unclocked registers allowed; each must be named spare_* and be listed by its CLK pin.
set spare_flops 0
if {$mode eq "func" && [llength $problems] == 0} {
  sta::redirect_string_begin
  set clean [check_setup -verbose -unconstrained_endpoints -loops -generated_clocks]
  set messages [sta::redirect_string_end]
  if {!$clean} {
    lappend problems "unconstrained endpoints or loops ([lindex [split [string trim $messages] "\n"] 0])"
  }
  sta::redirect_string_begin
  set clocked [check_setup -verbose -no_clock]
  set messages [sta::redirect_string_end]
  if {!$clocked} {
    set lines [split [string trim $messages] "\n"]
    set pins [lmap line [lrange $lines 1 end] { string trim $line }]
    set others [lsearch -all -inline -not -regexp $pins {^spare_[A-Za-z0-9_]+/CLK$}]
    if {![regexp {There are ([0-9]+) unclocked} [lindex $lines 0] -> listed] \
        || $listed != [llength $pins] || [llength $others]} {
      lappend problems "unclocked registers other than spare flops ([lindex $lines 0] [lindex $others 0])"
    } else {
      set spare_flops $listed
    }
  }
}
if {[llength $problems] != 0} {
  puts "FAIL $sdc_key: [join $problems {, }]"
  if {$mode eq "func"} {
    puts "FAIL views_netlist: not timed, because the functional constraints failed"
  }
  exit 1
}
puts "PASS $sdc_key: loads alone, [join $periods {, }], scan_en at $case_value[expr {$spare_flops ? ", $spare_flops spare flops unclocked" : ""}]"

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: %s setup WNS %.2f ps, hold WNS %.2f ps at SS, %d ports, %d instances with fill" \
  $mode $setup $hold $port_count $instance_count]

if {$mode eq "func"} {
  # PORT BUDGETS
  # Worst slack of each interface after the budget outside the block is taken.
  foreach {interface from to} {
    "deframer inputs" {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid} {}
    "deframer tready" {} {s_axis_tready}
    "IFFT outputs" {} {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}
    "IFFT tready" {m_axis_tready} {}
    "ring inputs" {ring_in_data[*] ring_in_valid} {}
    "ring outputs" {} {ring_out_data[*] ring_out_valid}
    "scan inputs" {scan_in[*]} {}
    "scan outputs" {} {scan_out[*]}
  } {
    set figures {}
    foreach min_max {max min} {
      set ends [expr {$from ne "" ? [find_timing_paths -from [get_ports $from] -path_delay $min_max -sort_by_slack] \
        : [find_timing_paths -to [get_ports $to] -path_delay $min_max -sort_by_slack]}]
      lappend figures [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
    }
    puts "views: port $interface setup slack [lindex $figures 0] ps, hold slack [lindex $figures 1] ps"
  }

  # FLOW'S FIGURE
  # The final stage logs its setup slack at the slow corner on the same database.
  set flow_log $::env(DLP_FLOW_LOG)
  if {[catch {open $flow_log} channel]} {
    puts "FAIL views_netlist: the flow's log $flow_log cannot be read"
    exit 1
  }
  set log [read $channel]
  close $channel
  if {![regexp -line {^final slow: setup WNS (-?[0-9.]+)} $log -> flow_setup]} {
    puts "FAIL views_netlist: $flow_log gives no setup slack at the slow corner"
    exit 1
  }
  set difference [expr {abs($setup - $flow_setup)}]
  set verdict [expr {$difference <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "%s views_netlist: setup WNS %.2f ps at SS from the netlist and SPEF, the flow's %.1f ps, %.2f ps apart (at most %.1f)" \
    $verdict $setup $flow_setup $difference $tolerance]
}
