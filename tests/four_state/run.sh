#!/usr/bin/env bash
# Four-state run of the top in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rtl="rtl/twa_pkg.sv rtl/twa_engine_pkg.sv $(ls rtl/*.sv | grep -v -E 'twa_pkg.sv|twa_engine_pkg.sv' | tr '\n' ' ')"

echo "four-state: compiling twa_top with Icarus"
iverilog -g2012 -o "$out/four_state.vvp" -s twa_four_state_tb $rtl tb/models/*.sv tests/four_state/twa_four_state_tb.sv \
  -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: constant selects" "$out/compile.log" | tail -20; exit 1; }

echo "four-state: running $*"
vvp -n "$out/four_state.vvp" "$@" | tee "$out/run.log"
grep -q "^FOUR-STATE PASS" "$out/run.log"
