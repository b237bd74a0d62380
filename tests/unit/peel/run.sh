#!/bin/sh
# Build the peeling unit bench and run every case
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/peel
mkdir -p "$out"
cd "$out"

# Generate the cases from the reference model
echo "generating cases"
rm -rf "$out/cases"
python3 "$root/tests/unit/peel/gen_peel.py" --out "$out/cases" ${CASES:+--only $CASES} ${CORRUPT:+--corrupt}

# Compile the bench, with the tuple generator unit instead of its model when TUPLE=unit
echo "compiling"
tuple_files=""
if [ "$TUPLE" = unit ]; then
  tuple_files="+define+REAL_TUPLE $root/rtl/rqd_tuple.sv $root/rtl/rqd_modulo.sv $root/rtl/rqd_rand_table.sv"
fi
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module tb_peel -o tb_peel -Mdir obj $tuple_files \
  "$root/rtl/rqd_pkg.sv" "$root/rtl/rqd_clock_gate.sv" "$root/tb/models/asap7_cells.v" "$root/rtl/rqd_sram_2048x39.sv" "$root/rtl/rqd_sram_256x64.sv" \
  "$root/rtl/rqd_sram_256x128.sv" "$root/rtl/rqd_peel_buckets.sv" "$root/rtl/rqd_peel_table.sv" \
  "$root/rtl/rqd_peel.sv" "$root/tb/models/fakeram7_2048x39.v" "$root/tb/models/fakeram_256x64.v" \
  "$root/tb/models/fakeram_256x128.v" "$root/tests/unit/peel/tb_peel.sv" > compile.log 2>&1 \
  || { tail -30 compile.log; exit 1; }

# Run each case with and without back-pressure
failed=0
for file in cases/*.txt; do
  for stall in 0 30; do
    echo "running $(basename "$file" .txt), stall $stall%"
    if ! ./obj/tb_peel +case="$file" +stall=$stall +verilator+seed+$((stall + 1)) > "run.log" 2>&1; then
      failed=1
    fi
    grep -E "^(PASS|FAIL|ERROR|peel:|\[)|Assertion|%Error" run.log || true
    grep -q "^PASS" run.log || failed=1
  done
done
# Decode a failing case and two others back to back in one run
if [ -z "$CASES" ]; then
  chain=cases/k10_list.txt,cases/k10_noloss.txt,cases/k405.txt,cases/k10_k8.txt
  echo "running k10_list, k10_noloss, k405 and k10_k8 back to back"
  ./obj/tb_peel +case=$chain +stall=20 +verilator+seed+7 > run.log 2>&1 || failed=1
  grep -E "^(PASS|FAIL|ERROR)|Assertion|%Error" run.log || true
  grep -q "^PASS" run.log || failed=1
fi
if [ $failed -ne 0 ]; then
  echo "peel unit test FAILED"
  exit 1
fi
echo "peel unit test passed"
