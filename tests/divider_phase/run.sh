#!/usr/bin/env bash
# Divider phase check in Icarus; a first argument names another clock generator
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${DIVIDER_PHASE_OUT:-build/divider_phase}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
generator=${1:-rtl/twa_clock_gen.sv}

echo "divider phase: compiling with $generator"
iverilog -g2012 -o "$out/divider_phase.vvp" -s twa_divider_phase_tb "$generator" rtl/twa_clock_mux.sv rtl/twa_clock_gate.sv \
  rtl/twa_clock_buffer.sv rtl/twa_reset_sync.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/divider_phase/twa_divider_phase_tb.sv \
  -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; exit 1; }

echo "divider phase: running"
vvp -n "$out/divider_phase.vvp" | tee "$out/run.log"
grep -q "^DIVIDER PHASE PASS" "$out/run.log"
