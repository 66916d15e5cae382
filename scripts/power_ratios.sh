#!/usr/bin/env bash
# Usage: scripts/power_ratios.sh from the project's root. DLP_DB, DLP_NETLIST and DLP_SPEF name the
# database, its netlist and its parasitics (default the build/dlp/6_final views); DLP_SPEF=placement
# estimates the parasitics from placement instead. DLP_CHECK_WORK names the work folder.
set -euo pipefail

database=${DLP_DB:-build/dlp/6_final.odb}
netlist=${DLP_NETLIST:-build/dlp/6_final.v}
parasitics=${DLP_SPEF:-build/dlp/6_final.spef}
work=${DLP_CHECK_WORK:-build/dlp/checks/power}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
runs=(full partial idle)

fail() {
  echo "FAIL power_idle_ratio: $1"
  echo "FAIL power_partial_ratio: $1"
  exit 1
}

for file in "$database" "$netlist"; do
  [[ -f $file ]] || fail "$file does not exist"
done
if [[ $parasitics != placement && ! -f $parasitics ]]; then
  fail "$parasitics does not exist"
fi
rm -rf "$work"
mkdir -p "$work"

# NETLIST
if ! env DLP_DB="$database" DLP_NETLIST="$netlist" DLP_SIM_NETLIST="$work/netlist.v" \
    openroad -threads 4 -no_init -exit scripts/power_netlist.tcl > "$work/netlist.log" 2>&1; then
  tail -20 "$work/netlist.log"
  fail "the simulated copy of $netlist cannot be written, see $work/netlist.log"
fi
grep "^power_netlist:" "$work/netlist.log" || true

# COMPILE
# The kit's flop and clock gate models are UDP tables, which Verilator does not read, so
# tb/cells and tb/models stand in for them. Names starting with an underscore are traced too,
# because most nets of the netlist have such names.
start=$SECONDS
if ! verilator --cc --exe --build --timing --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
    --top-module dlp_tb --Mdir "$work/obj" -o power_bench \
    "$work/netlist.v" "$cells"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$cells/empty.v" \
    tb/cells/asap7_sequential.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram*.sv \
    tb/dlp_tb.sv tb/saif_main.cpp > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "$netlist does not compile, see $work/compile.log"
fi
echo "power: bench compiled in $((SECONDS - start)) s"

# SIMULATE
# The three runs go in parallel, one core each, at the bench's own clock period.
start=$SECONDS
declare -A process
trap 'kill "${process[@]}" 2> /dev/null || true' EXIT
for run in "${runs[@]}"; do
  timeout 3h "$work/obj/power_bench" +test="$run" +saif="$work/$run.saif" > "$work/$run.log" 2>&1 &
  process[$run]=$!
done
for run in "${runs[@]}"; do
  status=0
  wait "${process[$run]}" || status=$?
  if [[ $status -ne 0 ]] || ! grep -qx "BENCH PASS" "$work/$run.log"; then
    tail -20 "$work/$run.log"
    fail "the $run run does not pass on $netlist (exit $status), see $work/$run.log"
  fi
  grep -q "clk period 0.8138 ns" "$work/$run.log" || fail "the $run run did not use the 813.8 ps clock"
  [[ -s $work/$run.saif ]] || fail "the $run run wrote no activity"
done
echo "power: three runs simulated in $((SECONDS - start)) s"

# POWER
status=0
env DLP_DB="$database" DLP_SPEF="$parasitics" DLP_CHECK_WORK="$work" \
  openroad -threads 4 -no_init -exit scripts/power_ratios.tcl > "$work/power.log" 2>&1 || status=$?
grep -E "^(power |PASS |FAIL )" "$work/power.log" || true
if ! grep -q "_ratio: " "$work/power.log"; then
  tail -20 "$work/power.log"
  fail "OpenROAD stopped before the ratios (exit $status), see $work/power.log"
fi
exit $status
