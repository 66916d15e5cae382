# Deliberate test fault: ties the enables of the six root clock gates high in a copy of the
# netlist, so every unit's clock tree runs in idle. Run with tclsh from the project's root; it
# reads DLP_NETLIST (default build/dlp/6_final.v) and writes the copy to DLP_FAULT_NETLIST. Then
# run scripts/power_ratios.sh with DLP_NETLIST set to that copy and the database and parasitics
# unchanged; it must print FAIL power_idle_ratio.
set netlist [expr {[info exists ::env(DLP_NETLIST)] ? $::env(DLP_NETLIST) : "build/dlp/6_final.v"}]

set input [open $netlist]
set output [open $::env(DLP_FAULT_NETLIST) w]
set inside 0
set tied 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*ICG\S+ \\(parse|join|write|expand|array|output)_gate\.gate } $line]} {
    set inside 1
  }
  if {$inside && [regsub {\.ENA\([^)]*\)} $line {.ENA(1'b1)} line]} {
    incr tied
  }
  if {[string match {*);*} $line]} {
    set inside 0
  }
  puts $output $line
}
close $input
close $output
puts "root_gates_open: $tied root gate enables tied high"
if {$tied != 6} {
  exit 1
}
