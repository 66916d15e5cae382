set core_period 813.8
set ring_period 20000.0

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in the functional mode, so every scan flop captures its data input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_load 4 [get_ports {ring_out_data[*] ring_out_valid}]
set_load 4 [get_ports {scan_out[*]}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays and checks carry twice the margin.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# CLK: DEFRAMER AND IFFT STREAMS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set deframer_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 330 $deframer_inputs
set_input_delay {*}$core_outside -min 0 $deframer_inputs
set_output_delay {*}$core_outside -max 330 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

set ifft_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 410 $ifft_outputs
set_output_delay {*}$core_outside -min 0 $ifft_outputs
set_input_delay {*}$core_outside -max 410 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# SCAN PORTS
# Scan shift is off in this mode, so the scan ports carry no data. They keep the deframer's
# budget from the mean arrival of their chain's clock (chains 0 to 14 on clk, chain 15 on
# ring_clk), so that every port stays constrained and the chain ends stay timed.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
foreach {outside inputs outputs} [list $core_outside $core_scan_in $core_scan_out \
    [at_mean_arrival ring_clk] {scan_in[15]} {scan_out[15]}] {
  set_input_delay {*}$outside -max 330 [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max 330 [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}

# RING_CLK: REGISTER RING
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max 9000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max 9000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# Each reset is asserted asynchronously and released through a two-stage synchronizer. Bound
# the port to the synchronizer by one period of its clock and leave hold out, since removal
# is settled by the second stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The configuration set crosses as held data behind a synchronized request, and the error
# counters return behind the synchronized acknowledge. Bound every path between the clocks by
# one core period, well inside the two synchronizer stages, and leave hold out.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
