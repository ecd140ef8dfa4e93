#!/usr/bin/env bash
# Exact partial grants in an open remote burst
# Runs the bench's disk run with +grant_exact, which requires the largest
# number of whole frames that fit (interface document, Grants). Arguments
# name RTL files that replace those of the same name in rtl/.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${GRANT_EXACT_OUT:-build/grant_exact}
threads=${THREADS:-4}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Take the file lists from design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
includes=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["bench"]["inc"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Swap in the replacement files
for replacement in "$@"; do
  name=rtl/$(basename "$replacement")
  [[ " $rtl " == *" $name "* ]] || { echo "grant exact: $name is not an RTL file of design.json"; exit 1; }
  rtl=${rtl/$name/$replacement}
  echo "grant exact: $name replaced by $replacement"
done

# Compile without optimization, as tb/fc_tx_checks.sh does
echo "grant exact: compiling the bench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" \
  --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" -o bench --top-module twa_tb $includes \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  tb/models/*.sv $rtl $bench > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; exit 1; }

# Run disk and require BENCH PASS with no error
log="$out/disk.log"
echo "grant exact: running +test=disk +grant_exact, log in $log"
"$out/obj/bench" +verilator+seed+1 +test=disk +grant_exact +period_ns="$period" > "$log" 2>&1 || true
grep -E "(no frame|one frame|two frames|three frames)[^:]*: (rows|next|no grant)|CHECK FAILED" "$log" || true
if grep -q "%Error" "$log" || [[ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]]; then
  echo "GRANT EXACT FAIL"
  exit 1
fi
echo "GRANT EXACT PASS"
