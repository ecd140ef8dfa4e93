#!/usr/bin/env bash
# Scan shift simulation of a netlist in Verilator; a first argument names another netlist
set -euo pipefail
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/6_final.v}
name=$(basename "${netlist%.*}")
out=build/scan_shift/$name
jobs=${THREADS:-4}
export FLOW_VARS=$PWD/build/flow/platform.tcl

fail() {
  echo "scan shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Check the inputs and tools
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$FLOW_VARS" ] || fail "no platform settings $FLOW_VARS (make build/flow/platform.tcl)"
for tool in tclsh openroad verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

# Build the cell models
echo "scan shift: writing cell models from the Liberty files"
timeout 600 tclsh tests/scan_shift/cell_models.tcl "$FLOW_VARS" "$out/cells.v" > "$out/models.log" 2>&1 \
  || { tail -5 "$out/models.log"; fail "cell models could not be written"; }
models="$out/cells.v tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv"

# Give each physical-only cell (tap, filler, decap) an empty model
# Any other cell without a model stops the run.
echo "scan shift: checking that every cell in $netlist has a model"
awk '/^ [A-Za-z_][A-Za-z0-9_]* [^ ]/ && $1 !~ /^(wire|input|output|inout|assign|reg|module|endmodule)$/ {print $1}' \
  "$netlist" | sort | uniq -c > "$out/cell_types.txt"
[ -s "$out/cell_types.txt" ] || fail "no cells found in $netlist"
: > "$out/physical.v"
while read -r count type; do
  if grep -q -E "^\s*module\s+$type\b" $models; then
    continue
  fi
  empty=$(grep -c -E "^ $type [^ ]+ \(\);$" "$netlist" || true)
  [ "$empty" -eq "$count" ] || fail "no model for $type, which has connections"
  printf 'module %s;\nendmodule\n' "$type" >> "$out/physical.v"
  echo "scan shift: $type ($count cells) has no pins and gets an empty model"
done < "$out/cell_types.txt"

# Trace the chains in the netlist
# A chain fault is reported here and the simulation still runs, so that its
# outcome shows the fault too. Without a traced length per chain it cannot.
echo "scan shift: tracing the chains"
trace=pass
SCAN_NETLIST=$netlist SCAN_REPORT=$out/chains.rpt SCAN_PLUSARGS=$out/plusargs \
  timeout 600 openroad -no_init -no_splash -threads "$jobs" -exit tests/scan_shift/trace_chains.tcl > "$out/trace.log" 2>&1 \
  || trace=fail
grep -E "^(chain|coverage|scan trace)" "$out/trace.log" || true
[ -s "$out/plusargs" ] || { tail -5 "$out/trace.log"; fail "the chain trace did not finish"; }

# Compile the netlist with the testbench
# The C++ is built without optimization, because at this size the compiler
# takes far longer than the shift itself.
echo "scan shift: compiling $netlist with Verilator"
start=$SECONDS
timeout 1800 verilator --binary -j "$jobs" --top-module twa_scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$out/obj" \
  $models "$out/physical.v" "$netlist" tests/scan_shift/twa_scan_shift_tb.sv > "$out/compile.log" 2>&1 \
  || { grep -E "%Error" "$out/compile.log" | head -10; fail "Verilator could not compile the netlist"; }
echo "scan shift: compiled in $((SECONDS - start)) s"

# Shift through every chain
echo "scan shift: running"
timeout 600 "$out/obj/Vtwa_scan_shift_tb" $(cat "$out/plusargs") +seed=1 2>&1 | tee "$out/run.log" \
  || fail "the simulation stopped early"
grep -q "^SHIFT DATA PASS" "$out/run.log" || fail "the shifted data did not arrive at scan_out as traced"
[ "$trace" = pass ] || fail "the chain trace failed (see $out/chains.rpt)"
echo "scan shift: $netlist passes, report in $out"
echo "SCAN SHIFT PASS"
