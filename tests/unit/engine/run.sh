#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

modes=${MODES:-"workload random single pair latency corner"}
seeds=${SEEDS:-"1 2"}
status=0

for mode in $modes; do
    for seed in $seeds; do
        python3 "$root/tests/unit/engine/engine_vectors.py" --mode "$mode" --seed "$seed" \
            --out "$out/${mode}_$seed" > "$out/${mode}_$seed.vectors.log"
    done
done

for lanes in ${LANES_LIST:-4}; do
    build=$out/engine_tb_$lanes
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
        --x-assign unique --x-initial unique \
        --top-module engine_tb -GLANES="$lanes" -Mdir "$build" -o engine_tb \
        "$root/tests/unit/engine/engine_tb.sv" "$root/rtl/update_engine.sv" "$root/rtl/steering_scan.sv" \
        "$root/rtl/cmac_lane.sv" "$root/rtl/reciprocal.sv" "$root/rtl/clock_gate.sv" \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$build.build.log" 2>&1 || {
        tail -30 "$build.build.log"
        echo "lanes $lanes: build failed"
        exit 1
    }
    for mode in $modes; do
        for seed in $seeds; do
            log=$out/lanes${lanes}_${mode}_$seed.log
            "$build/engine_tb" +verilator+seed+$seed +verilator+rand+reset+2 +vectors="$out/${mode}_$seed" > "$log" 2>&1 || true
            figures=$(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
            verdict=$(grep -v "^- \|^FIGURE " "$log" | tail -n 1)
            if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
                echo "lanes $lanes $mode seed $seed: pass $figures"
            else
                grep -m 5 "%Error\|BENCH FAIL" "$log" || tail -5 "$log"
                echo "lanes $lanes $mode seed $seed: FAIL $figures"
                status=1
            fi
        done
    done
done
# The state word order is laid out for four lanes: any other count must stop elaboration
verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GLANES=3 --top-module update_engine \
    "$root/rtl/update_engine.sv" "$root/rtl/cmac_lane.sv" "$root/rtl/reciprocal.sv" "$root/rtl/clock_gate.sv" \
    > "$out/lanes3.log" 2>&1 && elaborated=1 || elaborated=0
if [ "$elaborated" = 0 ] && grep -q "laid out for four lanes" "$out/lanes3.log"; then
    echo "lanes 3: elaboration stopped, as it must"
else
    tail -3 "$out/lanes3.log"
    echo "lanes 3: FAIL, elaboration did not stop on the word order"
    status=1
fi
exit $status
