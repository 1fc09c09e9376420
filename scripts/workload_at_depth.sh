#!/bin/bash
# Usage: scripts/workload_at_depth.sh DEPTH
set -euo pipefail
depth="$1"
out="build/depth$depth"
rm -rf "$out"
mkdir -p "$out/rtl"

# RTL COPY AT THE GIVEN DEPTH
cp rtl/*.sv "$out/rtl/"
sed -i -E "s/(parameter int QUEUE_DEPTH = )[0-9]+;/\1$depth;/" "$out/rtl/ncs_pkg.sv"
grep -q "QUEUE_DEPTH = $depth;" "$out/rtl/ncs_pkg.sv"

# BUILD
files="$out/rtl/ncs_pkg.sv $(ls $out/rtl/*.sv | grep -v ncs_pkg.sv) sim/fakeram7_128x64.v sim/fakeram_256x128.v sim/icg_cell.v tb/ncs_tb.sv"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ncs_tb \
  -Mdir "$out/obj" -o ncs_tb $files > "$out/build.log" 2>&1

# RUN
"$out/obj/ncs_tb" +test=workload +period_ns=0.9434 > "$out/workload.log"
grep -v "^- " "$out/workload.log" | tail -1 | grep -qx "BENCH PASS"
! grep -q "BENCH FAIL" "$out/workload.log"
grep "^FIGURE" "$out/workload.log" | sed "s/^/depth $depth: /"
