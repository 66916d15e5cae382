# Usage: openroad -exit scripts/power_netlist.tcl from the project's root, as run by
# scripts/power_ratios.sh. Reads DLP_DB and DLP_NETLIST and writes the simulated copy of the
# netlist to DLP_SIM_NETLIST.
read_db $::env(DLP_DB)

# DEAD CELLS
# Verilator 5.046 stops with an internal error in V3Localize when a traced cell drives nothing,
# as the clock tree's dummy loads do. Such cells are left out of the simulated copy, and only
# their own pins go without activity.
set dead [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      incr used
    }
  }
  if {$outputs > 0 && $used == 0} {
    dict set dead [$inst getName] 1
  }
}

# SIMULATED COPY
# The kit models the RVT flavour only. LVT and SLVT cells have the same function and pins, so
# every cell is named by its RVT twin. The bench's clock gate model is ICGx1's, and the larger
# clock gates of the port branch (ICGx2 to ICGx4) have the same function and pins, so they are
# simulated as ICGx1. Power is computed on the database itself.
set input [open $::env(DLP_NETLIST)]
set output [open $::env(DLP_SIM_NETLIST) w]
set skipping 0
set removed 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*\w+ \\?(\S+) \(} $line -> name] && [dict exists $dead $name]} {
    set skipping 1
    incr removed
  }
  if {!$skipping} {
    puts $output [regsub -all {\mICGx[234]_ASAP7_75t_R\M} \
      [regsub -all {_ASAP7_75t_(L|SL)\M} $line {_ASAP7_75t_R}] {ICGx1_ASAP7_75t_R}]
  }
  if {$skipping && [string match {*);} $line]} {
    set skipping 0
  }
}
close $input
close $output
puts "power_netlist: [dict size $dead] cells drive nothing, $removed of them left out of the simulated copy"
if {$removed != [dict size $dead]} {
  exit 1
}
