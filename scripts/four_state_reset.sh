#!/usr/bin/env bash
# Usage: scripts/four_state_reset.sh from the project's root. DLP_NETLIST may name another netlist
# than build/dlp/1_synth.v, and DLP_CHECK_WORK another work folder than build/dlp/checks/four_state.
set -euo pipefail

netlist=${DLP_NETLIST:-build/dlp/1_synth.v}
work=${DLP_CHECK_WORK:-build/dlp/checks/four_state}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
if [[ ! -f $netlist ]]; then
  echo "FAIL four_state_reset: $netlist does not exist"
  exit 1
fi
mkdir -p "$work"

# NETLIST
# The kit models the RVT flavour only. LVT and SLVT cells have the same function and pins, so
# the simulated copy of the netlist names every cell by its RVT twin.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"

# COMPILE
# dff.v in the same folder is the flow's stand-in for Verilator, which would define the flops a
# second time. empty.v gives the tap and filler cells of a placed netlist. Icarus ignores the specify blocks of the kit models and warns about
# some of them, so the log is shown only when the compile fails.
if ! iverilog -g2012 -o "$work/four_state_reset" -s four_state_reset_tb \
    tests/four_state_reset_tb.v "$work/netlist.v" "$cells"/asap7sc7p5t_*.v "$cells/empty.v" tb/models/fakeram*.sv \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FAIL four_state_reset: $netlist does not compile"
  exit 1
fi

# SIMULATE
vvp -n "$work/four_state_reset" > "$work/simulation.log" 2>&1 || true
cat "$work/simulation.log"
if grep -qx PASS "$work/simulation.log"; then
  echo "PASS four_state_reset: every control output known after reset in $netlist"
else
  echo "FAIL four_state_reset: see $work/simulation.log"
  exit 1
fi
