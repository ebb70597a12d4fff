#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
level=${1:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
plane_netlist=${PLANE_NETLIST:-build/flow/results/ihp-sg13g2/plane/base/6_final.v}
top_netlist=${TOP_NETLIST:-build/compositor/flow/results/ihp-sg13g2/compositor/base/6_final.v}
work=${SCAN_WORK:-build/scripts/scan/$level}

# NETLISTS
case $level in
    plane)
        netlists=("$plane_netlist")
        defines=()
        ;;
    compositor)
        netlists=("$top_netlist" "$plane_netlist")
        defines=(-DCOMPOSITOR)
        ;;
    *)
        echo "scan: FAIL usage: $0 plane|compositor"
        exit 1
        ;;
esac
for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
        echo "scan: FAIL $level: no final netlist $netlist"
        exit 1
    fi
done

# A chain that holds every flop and latch of its level and of one plane is the longest that can pass.
count_flops() {
    grep -cE '^\s*sg13g2_(sdf|df|dlh|dll)[a-z0-9_]*\s' "$1" || true
}
limit=8
for netlist in "${netlists[@]}"; do
    limit=$((limit + $(count_flops "$netlist")))
done

# BUILD
# Icarus keeps four states, so an unknown bit in a chain shows as X. Verilator has no X, and it leaves the
# delayed reset copy in the kit's flop model undriven.
mkdir -p "$work"
if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s scan_tb -o "$work"/scan.vvp tests/scan/scan_tb.sv \
        "${netlists[@]}" \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
        > "$work"/build.log 2>&1; then
    grep -v 'sorry: ifnone' "$work"/build.log | tail -30
    echo "scan: FAIL $level: build failed, see $work/build.log"
    exit 1
fi

# Icarus ignores the cell models' timing paths and says so for each of them.
grep -v 'sorry: ifnone' "$work"/build.log || true

# SHIFT
start=$SECONDS
vvp -n "$work"/scan.vvp +limit=$limit > "$work"/shift.log 2>&1 || true
sed -e '/\$finish called/d' -e 's/^scan: /scan: '"$level"': /' "$work"/shift.log
echo "scan: $level: shifted in $((SECONDS - start)) s"
if ! grep -q '^scan: PASS' "$work"/shift.log || grep -q 'FAIL' "$work"/shift.log; then
    echo "scan: FAIL $level"
    exit 1
fi
echo "scan: PASS $level"
