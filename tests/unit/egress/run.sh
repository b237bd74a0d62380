#!/bin/sh
# Build the egress unit bench and run every output stream case
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${EGRESS_OUT:-$root/build/unit/egress}
seed=${SEED:-1}
mkdir -p "$out"
cd "$out"

# Compile one bench per engine count
for engines in ${ENGINES:-2 4}; do
  echo "compiling NUM_ENGINES=$engines from $rtl"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -GNUM_ENGINES="$engines" --top-module tb_egress -o tb_egress -Mdir "obj$engines" \
    "$rtl/rqd_pkg.sv" "$root/tb/models/asap7_cells.v" "$rtl/rqd_clock_gate.sv" "$rtl/rqd_egress.sv" \
    "$root/tests/unit/egress/tb_egress.sv" > "obj$engines.log" 2>&1 \
    || { tail -30 "obj$engines.log"; echo "egress unit test FAILED: NUM_ENGINES=$engines does not compile"; exit 1; }
done

# Run each TREADY pattern against prompt and slow neighbours
# Two pairs can keep one beat a cycle with prompt neighbours, while one pair waits for its result
# buffer after every sub-symbol.
failed=0
ran=0
for engines in ${ENGINES:-2 4}; do
  rate=""
  [ "$engines" -ge 4 ] && rate=+full_rate
  while read -r name options; do
    [ -n "$name" ] || continue
    case " ${CASES:-$name} " in *" $name "*) ;; *) continue ;; esac
    log="run${engines}_$name.log"
    ran=$((ran + 1))
    echo "running $name, NUM_ENGINES=$engines"
    if ! "./obj$engines/tb_egress" $options +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1; then
      failed=1
    fi
    grep -E "^(PASS|FAIL|ERROR|egress:|high|toggle|stall|random)|Assertion|%Error" "$log" || true
    grep -q "^PASS" "$log" || { failed=1; echo "  $name failed, see $out/$log"; }
  done <<EOF
high +ready=high +engine=prompt +degree=2 +k=10,37,100,1 $rate
high_chains +ready=high +engine=normal +degree=10 +k=10,100 +seed=$seed
toggle_even +ready=toggle +phase=0 +engine=prompt +degree=3 +k=10,37,100
toggle_odd +ready=toggle +phase=1 +engine=prompt +degree=3 +k=10,37,100
toggle_chains +ready=toggle +phase=1 +engine=normal +k=10,100 +seed=$seed
stall_1 +ready=stall +stall=1 +engine=prompt +degree=3 +k=10,100
stall_2 +ready=stall +stall=2 +engine=prompt +degree=3 +k=10,100
stall_3 +ready=stall +stall=3 +engine=prompt +degree=3 +k=10,100
stall_7 +ready=stall +stall=7 +engine=normal +k=10,100 +seed=$seed
random +ready=random +engine=normal +k=10,37,100,1 +seed=$seed
random_prompt +ready=random +engine=prompt +degree=3 +k=37,100 +seed=$((seed + 1))
late_high +ready=high +engine=late +k=10,37 +seed=$seed
late_random +ready=random +engine=late +k=10,37 +seed=$((seed + 2))
EOF
done

if [ $ran -eq 0 ]; then
  echo "egress unit test FAILED: no case matches CASES=$CASES"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "egress unit test FAILED"
  exit 1
fi
echo "egress unit test passed"
