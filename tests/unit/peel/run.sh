#!/bin/sh
# Build the peeling unit bench and run every case
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${PEEL_OUT:-$root/build/unit/peel}
mkdir -p "$out"
cd "$out"

# Generate the cases from the reference model
echo "generating cases"
rm -rf "$out/cases"
python3 "$root/tests/unit/peel/gen_peel.py" --out "$out/cases" ${CASES:+--only $CASES} ${CORRUPT:+--corrupt}

# Compile the bench into a folder, with the tuple generator unit instead of its model for "unit"
compile() {
  tuple_files=""
  if [ "$2" = unit ]; then
    tuple_files="+define+REAL_TUPLE $rtl/rqd_tuple.sv $rtl/rqd_modulo.sv $rtl/rqd_rand_table.sv"
  fi
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module tb_peel -o tb_peel -Mdir "$1" $tuple_files \
    "$rtl/rqd_pkg.sv" "$rtl/rqd_clock_gate.sv" "$root/tb/models/asap7_cells.v" "$rtl/rqd_sram_2048x39.sv" "$rtl/rqd_sram_256x64.sv" \
    "$rtl/rqd_sram_256x128.sv" "$rtl/rqd_peel_buckets.sv" "$rtl/rqd_peel_table.sv" \
    "$rtl/rqd_peel.sv" "$root/tb/models/fakeram7_2048x39.v" "$root/tb/models/fakeram_256x64.v" \
    "$root/tb/models/fakeram_256x128.v" "$root/tests/unit/peel/tb_peel.sv" > "$1.log" 2>&1 \
    || { tail -30 "$1.log"; exit 1; }
}

tuple=${TUPLE:-model}
echo "compiling, tuple generator $tuple"
compile obj "$tuple"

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
if [ -z "$CASES" ]; then
  # Decode a failing case and two others back to back in one run
  chain=cases/k10_list.txt,cases/k10_noloss.txt,cases/k405.txt,cases/k10_k8.txt
  echo "running k10_list, k10_noloss, k405 and k10_k8 back to back"
  ./obj/tb_peel +case=$chain +stall=20 +verilator+seed+7 > run.log 2>&1 || failed=1
  grep -E "^(PASS|FAIL|ERROR)|Assertion|%Error" run.log || true
  grep -q "^PASS" run.log || failed=1

  # Fail on INACTIVE with the requests held, abort as the control does, then decode a good case,
  # with both tuple generators
  if [ "$tuple" = unit ]; then other=model; else other=unit; fi
  echo "compiling, tuple generator $other"
  compile obj_$other "$other"
  for variant in obj:$tuple obj_$other:$other; do
    echo "running k405_inactive then k405, requests held at the failure, tuple generator ${variant#*:}"
    ./${variant%:*}/tb_peel +case=cases/k405_inactive.txt,cases/k405.txt +stall=20 +hold=40 +operation_hold=200 +verilator+seed+11 \
      > hold_${variant#*:}.log 2>&1 || failed=1
    grep -E "^(PASS|FAIL|ERROR|failure:)|Assertion|%Error" hold_${variant#*:}.log || true
    grep -q "^PASS" hold_${variant#*:}.log || failed=1
  done
fi
if [ $failed -ne 0 ]; then
  echo "peel unit test FAILED"
  exit 1
fi
echo "peel unit test passed"
