#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_OUT:-$root/build/unit_scan}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
runs=${RUNS:-"random_1 random_2 stall_1 tight_1"}
mkdir -p "$out"

for run in $runs; do
    python3 "$root/tests/unit/scan/scan_vectors.py" --mode "${run%_*}" --seed "${run##*_}" --out "$out/$run" \
        > "$out/$run.vectors.log" || { cat "$out/$run.vectors.log"; echo "$run: no vectors"; exit 1; }
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
    --x-assign unique --x-initial unique --top-module scan_tb -Mdir "$out/scan_tb" -o scan_tb \
    "$root/tests/unit/scan/scan_tb.sv" "$rtl/steering_scan.sv" "$rtl/clock_gate.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"
    echo "scan_tb: build failed"
    exit 1
}

status=0
for run in $runs; do
    log=$out/$run.log
    "$out/scan_tb/scan_tb" +verilator+seed+${run##*_} +verilator+rand+reset+2 +vectors="$out/$run" > "$log" 2>&1 || true
    figures=$(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    verdict=$(grep -v "^- \|^FIGURE " "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|ERROR\|%Error" "$log"; then
        echo "scan_tb $run: pass $figures"
    else
        grep -m 3 "ERROR\|%Error" "$log" || tail -5 "$log"
        echo "scan_tb $run: FAIL $figures"
        status=1
    fi
done
exit $status
