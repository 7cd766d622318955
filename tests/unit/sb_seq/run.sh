#!/bin/sh
# Build and run the sb_seq unit testbench under build/unit_seq/sb_seq
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_seq/sb_seq"
mkdir -p "$out"
cd "$root"

echo "building sb_seq testbench"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sb_seq_tb -Mdir "$out" -o sb_seq_tb \
  rtl/intra_pkg.sv sim/fakeram_256x128.sv sim/ICGx2_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/register_copies.sv rtl/sram_256x128.sv \
  rtl/seq_receive.sv rtl/seq_control.sv rtl/seq_issue.sv rtl/seq_src_stream.sv \
  rtl/seq_recon_replay.sv rtl/seq_regs.sv rtl/seq_stage_check.sv rtl/sb_seq.sv \
  tests/unit/sb_seq/sb_seq_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

echo "running sb_seq testbench"
"$out/sb_seq_tb" "$@" | tee "$out/run.log"
grep -q "^PASS sb_seq" "$out/run.log"
