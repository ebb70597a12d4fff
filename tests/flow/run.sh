#!/bin/bash
# The stage order check must pass on this checkout and fail on a copy whose finish stage waits for the
# closure stage instead of the timing stage.
set -u
cd "$(dirname "$0")/../.."
work=$PWD/build/scripts/stage_order
rm -rf "$work"
mkdir -p "$work/copy"

failed=0
python3 tests/flow/stage_order.py . > "$work/checkout.txt" 2>&1 || { cat "$work/checkout.txt"; failed=1; }
tail -n 1 "$work/checkout.txt"

tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$work/copy"
sed -i 's|^\(\$(COMPOSITOR_STAMPS)/finish.done: .*\)timing.done$|\1closure.done|' "$work/copy/flow/compositor.mk"
grep -q 'finish.done: .*closure.done$' "$work/copy/flow/compositor.mk" || { echo "stage order case: the fault was not made"; exit 1; }
python3 tests/flow/stage_order.py "$work/copy" > "$work/fault.txt" 2>&1
status=$?
test "$status" = 1 || { echo "stage order case: the check exited $status on the faulty copy"; failed=1; }
grep -q '^stage order: FAIL compositor: finish reads 5_route.odb, but the last database written is 5_6_eco.odb$' "$work/fault.txt" \
    || { echo "stage order case: the faulty copy's finish step was not flagged"; cat "$work/fault.txt"; failed=1; }

test "$failed" = 0 && echo "stage order cases: PASS"
exit "$failed"
