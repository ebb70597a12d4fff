#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
level=${1:-}
rtl=${RTL_DIR:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${RESET_WORK:-build/scripts/reset/$level}

case $level in
    plane)
        defines=()
        ;;
    compositor)
        defines=(-DCOMPOSITOR)
        ;;
    *)
        echo "reset: FAIL usage: $0 plane|compositor"
        exit 1
        ;;
esac
read -r -a sources <<< "$(python3 flow/plane/rtl_files.py "$level" "$rtl")"

# BUILD
mkdir -p "$work"
if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s reset_tb -o "$work"/reset.vvp tests/reset/reset_tb.sv \
        "${sources[@]}" \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
        > "$work"/build.log 2>&1; then
    grep -v 'sorry: ifnone' "$work"/build.log | tail -30
    echo "reset: FAIL $level: build failed, see $work/build.log"
    exit 1
fi

# Icarus ignores the cell models' timing paths and says so for each of them.
grep -v 'sorry: ifnone' "$work"/build.log || true

# SIMULATION
start=$SECONDS
vvp -n "$work"/reset.vvp > "$work"/reset.log 2>&1 || true
sed -e '/\$finish called/d' -e 's/^reset: /reset: '"$level"': /' "$work"/reset.log
echo "reset: $level: simulated in $((SECONDS - start)) s"
if ! grep -q '^reset: PASS' "$work"/reset.log || grep -q 'FAIL' "$work"/reset.log; then
    echo "reset: FAIL $level"
    exit 1
fi
echo "reset: PASS $level"
