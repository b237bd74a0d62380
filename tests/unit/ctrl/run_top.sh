#!/bin/sh
# Build the top-level smoke test and run it on the model's cases
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/ctrl/top"
mkdir -p "$build"
cd "$root"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
echo "top: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O1" --top-module top_tb -Mdir "$build/obj" -Irtl $files tb/models/*.v tests/unit/ctrl/top_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
status=0
for case in ${CASES:-k10_noloss k10_oneloss k10_k8 k10_dup k10_midend k10_param k10_rank k10_list k101_rank k405 k405_wide k405_inactive k606_surplus workload}; do
  echo "top: $case"
  "$build/obj/Vtop_tb" +case=tests/cases/$case.hex > "$build/$case.log" 2>&1 || status=1
  grep -E "ERROR|PASS|FAIL" "$build/$case.log" | head -8
  grep -q "top_tb: PASS" "$build/$case.log" || status=1
done
if [ $status -eq 0 ]; then echo "top: all cases pass"; else echo "top: FAIL"; fi
exit $status
