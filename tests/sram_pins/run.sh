#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${SRAM_PINS_WORK:-build/scripts/sram_pins}

read -r -a sources <<< "$(python3 flow/plane/rtl_files.py compositor "$rtl")"

# BUILD
mkdir -p "$work"
if ! iverilog -g2012 -DFUNCTIONAL -s sram_pins_tb -o "$work"/sram_pins.vvp tests/sram_pins/sram_pins_tb.sv \
        "${sources[@]}" \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
        > "$work"/build.log 2>&1; then
    grep -v 'sorry: ifnone' "$work"/build.log | tail -30
    echo "sram_pins: FAIL build failed, see $work/build.log"
    exit 1
fi

# Icarus ignores the cell models' timing paths and says so for each of them.
grep -v 'sorry: ifnone' "$work"/build.log || true

# SIMULATION
# Arguments go to the simulation, for example +seed=7 or +resets=40.
start=$SECONDS
vvp -n "$work"/sram_pins.vvp "$@" > "$work"/sram_pins.log 2>&1 || true
sed -e '/\$finish called/d' "$work"/sram_pins.log
echo "sram_pins: simulated in $((SECONDS - start)) s"

# A failed assertion in the RTL prints ERROR.
if ! grep -q '^sram_pins: PASS' "$work"/sram_pins.log || grep -q -e 'FAIL' -e '^ERROR' "$work"/sram_pins.log; then
    echo "sram_pins: FAIL"
    exit 1
fi
echo "sram_pins: PASS"
