#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_OUT:-$root/build/unit_io}
rtl=${RTL_DIR:-rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

bench() {
    name=$1
    shift
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
        --top-module "$name" -Mdir "$out/$name" -o "$name" \
        "$root/tests/unit/io/$name.sv" "$@" \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$out/$name.build.log" 2>&1 || {
        tail -20 "$out/$name.build.log"
        echo "$name: build failed"
        exit 1
    }
    seeds="1 2 3"
    if [ "$name" = packet_parser_tb ]; then
        seeds="1 2 3 4"
    fi
    for seed in $seeds; do
        rate=""
        if [ "$name" = packet_parser_tb ]; then
            python3 "$root/tests/unit/io/parser_vectors.py" --seed $seed "$out/parser_$seed" > /dev/null
            if [ $seed = 4 ]; then
                rate=+full_rate
            fi
        fi
        "$out/$name/$name" +verilator+seed+$seed +verilator+rand+reset+2 +vectors="$out/parser_$seed" $rate \
            > "$out/$name.$seed.log" 2>&1 || true
        if grep -qx "BENCH PASS" "$out/$name.$seed.log" && ! grep -q "BENCH FAIL\|ERROR" "$out/$name.$seed.log"; then
            echo "$name seed $seed: pass"
        else
            tail -20 "$out/$name.$seed.log"
            echo "$name seed $seed: FAIL"
            exit 1
        fi
    done
}

cd "$root"
for name in ${BENCHES:-input_fifo_tb packet_parser_tb state_bank_tb exponent_store_tb steering_store_tb output_stream_tb}; do
    case $name in
        input_fifo_tb)     bench $name $rtl/input_fifo.sv tests/unit/io/sync_cell_late.sv $rtl/reset_sync.sv $rtl/clock_gate.sv ;;
        packet_parser_tb)  bench $name $rtl/packet_parser.sv $rtl/config_regs.sv $rtl/clock_gate.sv ;;
        state_bank_tb)     bench $name $rtl/state_bank.sv $rtl/sram_512x64.sv $rtl/clock_gate.sv "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ;;
        exponent_store_tb) bench $name $rtl/exponent_store.sv $rtl/clock_gate.sv ;;
        steering_store_tb) bench $name $rtl/steering_store.sv $rtl/sram_64x64.sv $rtl/clock_gate.sv "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$macros/RM_IHPSG13_1P_64x64_c2_bm_bist.v" ;;
        output_stream_tb)  bench $name $rtl/output_stream.sv $rtl/clock_gate.sv ;;
    esac
done
