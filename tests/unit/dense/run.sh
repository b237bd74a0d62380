#!/bin/sh
# Dense eliminator unit test: build the bench once, then run each case against the model
set -e
repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${DENSE_OUT:-$repo/build/unit/dense}
cases=${CASES:-"k10_oneloss k10_k8 k10_rank k10_nodense k405 k405_wide workload"}
mkdir -p "$build"

echo "building the bench in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  -I"$rtl" --top-module tb_dense -Mdir "$build/obj" -o tb_dense \
  "$rtl/rqd_pkg.sv" "$rtl/rqd_clock_gate.sv" "$repo/tb/models/asap7_cells.v" \
  "$repo/tb/models/fakeram7_256x256.v" "$rtl/rqd_sram_256x256.sv" \
  "$rtl/rqd_dense_lanes.sv" "$rtl/rqd_dense_fifo.sv" "$rtl/rqd_dense_hdpc.sv" \
  "$rtl/rqd_dense_gauss.sv" "$rtl/rqd_dense_backsub.sv" "$rtl/rqd_dense.sv" \
  "$repo/tests/unit/dense/tb_dense.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for name in $cases; do
  echo "case $name"
  # A K' = 10 block whose peeling leaves no dense row besides the HDPC rows
  source="$repo/tests/cases/$name.hex"
  [ "$name" = k10_nodense ] && source="10:0,13,15,36"
  python3 "$repo/tests/unit/dense/make_case.py" $MAKE_OPTIONS "$source" "$build/$name"
  "$build/obj/tb_dense" +verilator+rand+reset+2 +case="$build/$name" $RUN_OPTIONS > "$build/$name.log" 2>&1 || true
  cat "$build/$name.log"
  grep -q "^PASS" "$build/$name.log" || status=1
done
if [ $status -eq 0 ]; then echo "dense unit test: PASS"; else echo "dense unit test: FAIL"; fi
exit $status
