# Deliberate test fault: connects the output of one spare gate to a new net, as a metal-only
# change would, which the spare list check must reject on a database meant to hold unused
# spares. Run with openroad -exit from the project's root. DLP_DB may name another database than
# build/dlp/6_final.odb.
set database [expr {[info exists ::env(DLP_DB)] ? $::env(DLP_DB) : "build/dlp/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block spare_fault_net]
    [$inst findITerm Y] connect $net
    break
  }
}
write_db $database
