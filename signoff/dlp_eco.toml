include = "signoff/dlp.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/dlp_eco"
base = "build/dlp"
stage = "6_final"
synth = "1_synth"

[files]
synth = "$build/$synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

# FROZEN DESIGN
# A metal-only change on release 1.3's final database: the spares that it takes were placed
# with the frozen design.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the configuration crossing's acknowledge is mended in metal, with one spare gate"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# MODES
[[mode]]
name = "func"
sdc = ["flow/dlp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dlp_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# POWER
[power]
workload = "test=full"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with outputs tied low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tuser[4]", "m_axis_tuser[5]"]
reason = "tuser[5:0] carries the symbolId, which counts 0 to 13, so its two top bits are always zero"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are not on a chain and the resets are held inactive"

[[crossing]]
scheme = "synchroniser"
from = ["config_cdc.request_reg", "config_cdc.acknowledge_reg"]
reason = "four-phase handshake levels of the configuration crossing, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["config_cdc.cfg_hold[*]_reg", "config_cdc.ring_error_count[*]_reg"]
reason = "held configuration set and error counters, taken only on the synchronized request or acknowledge edge; the core answers each request once, also across a core reset"

# PORTS BEYOND THE SPECIFICATION'S
# The specification gives no driver for the clock and reset inputs; they take the stream ports' buffer.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# In the functional mode the scan ports carry no data and take the deframer's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# In scan shift the functional ports carry the tester's quarter-period budget, as the scan ports do.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
