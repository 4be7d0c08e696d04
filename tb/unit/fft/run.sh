#!/bin/sh
# Builds the FFT unit bench and runs it on every case directory; exits non-zero on any failure.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fft
mkdir -p "$build"

python3 "$root/tb/unit/fft/gen_fft_cases.py" "$build/cases"

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 +define+FUNCTIONAL \
    --top-module tb_fft_ctrl -Mdir "$build/obj" -o tb_fft_ctrl \
    "$root/tb/unit/fft/tb_fft_ctrl.sv" "$root/rtl/lib/sram_2p_256x32.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/rtl/chan/fft_ctrl.v" "$root/rtl/chan/butterfly.v" \
    "$root/rtl/chan/real_split.v" "$root/rtl/chan/multiply_add.v" \
    "$root/rtl/chan/twiddle_rom.v" > "$build/verilator.log" 2>&1 \
    || { tail -30 "$build/verilator.log"; exit 1; }

status=0
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module tb_multiply_add -Mdir "$build/obj_multiply" -o tb_multiply_add \
    "$root/tb/unit/fft/tb_multiply_add.sv" "$root/rtl/chan/multiply_add.v" > "$build/verilator_multiply.log" 2>&1 \
    || { tail -30 "$build/verilator_multiply.log"; exit 1; }
"$build/obj_multiply/tb_multiply_add" > "$build/run_multiply.log" 2>&1 || status=1
grep -E "^(PASS|FAIL)" "$build/run_multiply.log" || { echo "FAIL multiply_add: no result"; status=1; }
grep -q "^PASS" "$build/run_multiply.log" || status=1

for dir in "$root/tests/cases/units" "$root/tests/cases/units/saturate" "$build"/cases/*; do
    log=$build/run_$(echo "$dir" | tr '/' '_').log
    if ! timeout 300 "$build/obj/tb_fft_ctrl" +cases="$dir" > "$log" 2>&1; then
        status=1
    fi
    grep -E "^(PASS|FAIL|FIGURE)" "$log" || { echo "FAIL $dir: no result"; tail -5 "$log"; status=1; }
    grep -q "^PASS" "$log" || status=1
done
exit $status
