#!/bin/sh
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/chan
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHAN_SOURCES=${CHAN_SOURCES:-$(ls "$ROOT"/rtl/chan/*.v)}
TAPS_LIST=${*:-4}

mkdir -p "$BUILD"
status=0
for taps in $TAPS_LIST; do
    iverilog -g2012 -o "$BUILD/tb_interp_table_taps$taps.vvp" \
        -DTABLE="\"$ROOT/tests/cases/units/lagrange_taps$taps.hex\"" -Ptb_interp_table.TAPS="$taps" \
        "$ROOT/tb/unit/chan/tb_interp_table.v" "$ROOT/rtl/chan/interp.v"
    log=$BUILD/tb_interp_table_taps$taps.log
    vvp -n "$BUILD/tb_interp_table_taps$taps.vvp" > "$log" 2>&1 || true
    if grep -q "TEST PASSED" "$log"; then
        grep "TEST PASSED" "$log"
    else
        tail -20 "$log"
        echo "FAIL lagrange table taps $taps (log $log)"
        status=1
    fi

    vectors=$BUILD/vectors_taps$taps
    python3 "$ROOT/tb/unit/chan/chan_vectors.py" --taps "$taps" --out "$vectors"
    iverilog -g2012 -o "$BUILD/tb_ofdr_chan_taps$taps.vvp" \
        -DFUNCTIONAL -DVECTORS="\"$vectors\"" -Ptb_ofdr_chan.TAPS="$taps" \
        "$ROOT/tb/unit/chan/tb_ofdr_chan.v" \
        $CHAN_SOURCES \
        "$ROOT/rtl/lib/sram_1p_256x64.v" "$ROOT/rtl/lib/sram_2p_256x32.v" \
        "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    log=$BUILD/tb_ofdr_chan_taps$taps.log
    vvp -n "$BUILD/tb_ofdr_chan_taps$taps.vvp" > "$log" 2>&1 || true
    if grep -q "TEST PASSED" "$log"; then
        grep "TEST PASSED" "$log"
    else
        tail -20 "$log"
        echo "FAIL taps $taps (log $log)"
        status=1
    fi
done
exit $status
