#!/bin/sh
# Unit and flow benches of the top control units; any failure exits non-zero.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top/units}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
KIT_FILES="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
CASES=$ROOT/tests/cases
mkdir -p "$BUILD"
cd "$BUILD"

# LIBRARY WRAPPERS
iverilog -g2005 -DFUNCTIONAL -s tb_lib -o lib.vvp "$ROOT/tb/unit/top/tb_lib.v" "$ROOT"/rtl/lib/*.v $KIT_FILES 2> lib_build.log
vvp -n lib.vvp | tee lib.log | grep -q "^PASS tb_lib"

# REGISTER PORT RESETS
iverilog -g2005 -s tb_reg_port -o reg_port.vvp "$ROOT/tb/unit/top/tb_reg_port.v" \
    "$ROOT/rtl/top/reg_port.v" "$ROOT/rtl/top/regs.v" "$ROOT/rtl/lib/reset_sync.v" "$ROOT/rtl/lib/sync_2ff.v"
vvp -n reg_port.vvp | tee reg_port.log | grep -q "^PASS tb_reg_port"

# TRACKER AGAINST THE MODEL
python3 "$ROOT/tb/unit/top/test_kclk_tracker.py" | tee tracker.log | tail -1 | grep -q "^PASS"

# WHOLE TOP AGAINST THE MODEL
iverilog -g2005 -DFUNCTIONAL -s tb_ofdr_top_flow -o flow.vvp "$ROOT/tb/unit/top/tb_ofdr_top_flow.v" \
    "$ROOT"/rtl/top/*.v "$ROOT"/rtl/lib/*.v "$ROOT"/rtl/chan/*.v $KIT_FILES 2> flow_build.log
run_flow() {
    name=$1
    shift
    options=$1
    shift
    mkdir -p "$name"
    (cd "$name" && timeout 1800 vvp -n ../flow.vvp +cases="$CASES" $options > sim.log 2>&1 &&
        python3 "$ROOT/tb/unit/top/check_top_flow.py" flow.log "$CASES" --results "$@" > check.log 2>&1)
}
run_flow sweeps "+sweeps=0567" &
run_flow idle "+sweeps=03 +gap=30000" &
wait
run_flow drop "+sweeps=012 +ready_low=600000" --drop 1 &
run_flow cut "+sweeps=12 +cut=1500" --cut &
wait
run_flow reset "+sweeps=0 +reset_stream" &
run_flow close "+sweeps=23 +close=700" --cut &
wait
run_flow stream "+sweeps=12 +ready_random=7" --burst 200 &
# Enable falls after pair 600 of sweep 1; sweep 2 follows with the engine disabled.
run_flow disable "+sweeps=12 +disable_at=600" &
wait
# As above, but sweep 2 starts at pair 1500 of sweep 1: sweep 1 is aborted, sweep 2 ignored.
run_flow disable_cut "+sweeps=12 +disable_at=600 +cut=1500" --cut &
# The error is raised 120 ns after the arm of the second sweep; both sweeps are lost.
run_flow overrun "+sweeps=012 +error_at=335200" --lost 2 --aborts 1 &
wait

status=0
for name in sweeps idle drop cut reset close stream disable disable_cut overrun; do
    if tail -1 "$name/check.log" 2>/dev/null | grep -q "^PASS"; then
        echo "PASS flow $name"
    else
        echo "FAIL flow $name"
        status=1
    fi
done
echo "PASS lib, reg_port, tracker"
exit $status
