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
count_cells() {
    grep -cE "^\s*$2\s" "$1" || true
}
limit=8
for netlist in "${netlists[@]}"; do
    limit=$((limit + $(count_cells "$netlist" 'sg13g2_(sdf|df|dlh|dll)[a-z0-9_]*')))
done

# Every scan flop must lie on exactly one chain, so the chains' lengths add up to the scan flops of the
# level, with each plane instance counted.
scan_flops=$(count_cells "${netlists[0]}" 'sg13g2_sdf[a-z0-9_]*')
if [ "$level" = compositor ]; then
    planes=$(count_cells "$top_netlist" plane)
    scan_flops=$((scan_flops + planes * $(count_cells "$plane_netlist" 'sg13g2_sdf[a-z0-9_]*')))
fi

# CELL MODELS
# The kit's flop models switch in zero time. Behind a deeper branch of the clock tree a flop then sees
# its chain neighbour's new value on the same edge, and the chain reads short by one stage. The run-time
# copy gives each flop's state element a clock-to-output delay of 0.1 ns.
mkdir -p "$work"
models=$kit/sg13g2_stdcell/verilog
sed -E 's/^(\s*ihp_dff\w*) \(int_fwire_IQ,/\1 #0.1 (int_fwire_IQ,/' "$models"/sg13g2_stdcell.v > "$work"/sg13g2_stdcell.v
flop_models=$(grep -cE '^\s*ihp_dff' "$models"/sg13g2_stdcell.v || true)
delayed_models=$(grep -cE '^\s*ihp_dff\w* #0\.1 \(' "$work"/sg13g2_stdcell.v || true)
if [ "$flop_models" -eq 0 ] || [ "$delayed_models" -ne "$flop_models" ]; then
    echo "scan: FAIL $level: $delayed_models of $flop_models flop models in the kit's cell library got a delay"
    exit 1
fi

# BUILD
# Icarus keeps four states, so an unknown bit in a chain shows as X. Verilator has no X, and it leaves the
# delayed reset copy in the kit's flop model undriven.
if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s scan_tb -o "$work"/scan.vvp tests/scan/scan_tb.sv \
        "${netlists[@]}" \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        "$work"/sg13g2_stdcell.v "$models"/sg13g2_udp.v \
        > "$work"/build.log 2>&1; then
    grep -v 'sorry: ifnone' "$work"/build.log | tail -30
    echo "scan: FAIL $level: build failed, see $work/build.log"
    exit 1
fi

# Icarus ignores the cell models' timing paths and says so for each of them.
grep -v 'sorry: ifnone' "$work"/build.log || true

# SHIFT
start=$SECONDS
vvp -n "$work"/scan.vvp +limit=$limit +flops=$scan_flops > "$work"/shift.log 2>&1 || true
sed -e '/\$finish called/d' -e 's/^scan: /scan: '"$level"': /' "$work"/shift.log
echo "scan: $level: shifted in $((SECONDS - start)) s"
if ! grep -q '^scan: PASS' "$work"/shift.log || grep -q 'FAIL' "$work"/shift.log; then
    echo "scan: FAIL $level"
    exit 1
fi
echo "scan: PASS $level"
