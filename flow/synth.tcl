source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
set synth_args [list -top $::env(DESIGN_NAME) -flatten {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run :check
chformal -remove
delete {t:$print}

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# LEAF CLOCK GATES
# Registers with a synchronous reset become enable flops first. The merge and clean make
# registers that share an enable share one net, so that they share one gate.
techmap -map $::env(DLP_ROOT)/flow/enable_flops.v
techmap
opt_merge
opt_clean


# The deframer's port registers keep their enable in the data path, so that they hang on the
# free clock next to the IFFT stream's gates. The IFFT stream's registers stay gated, because
# m_axis_tready would otherwise fan out to all 264 of them late in the cycle. The clock gate
# pass works on whole modules only, so the enables are unmapped first.
dffunmap -ce-only dlp/c:parser.port_* dlp/c:parser.s_axis_tready*
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(DLP_CLOCK_GATE_MIN)

# Every gate, the root gates of the RTL included, takes its test enable from scan_en.
yosys cd $::env(DESIGN_NAME)
foreach path [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  connect -port [lindex [split $path /] end] SE scan_en
}
yosys cd ..

# FLOPS AND GATES
# DFFHQx4 has no scan twin, so every flop must map to a DFFHQN.
dfflibmap {*}$lib_args {*}$lib_dont_use_args -dont_use DFFHQx4_ASAP7_75t_*
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
