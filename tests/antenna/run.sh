#!/bin/bash
# The GDS antenna check must fail on a gate over the limit, list one within the allowance and pass a
# gate that a diode protects. With plates on a block's input pins, it must fail on a gate behind a pin
# that no diode protects and pass the gate behind a protected pin.
set -u
cd "$(dirname "$0")/../.."
work=build/scripts/antenna_cases
rm -rf "$work"
mkdir -p "$work"

python3 tests/cases/antenna_layout.py "$work/cases.gds" || exit 1
python3 flow/antenna_gds.py "$work/cases.gds" antenna_cases "$work" --threads 2
status=$?

summary=$work/antenna.txt
failed=0
expect() {
    grep -Eq "$1" "$summary" || { echo "antenna cases: missing '$1'"; failed=1; }
}
test "$status" = 1 || { echo "antenna cases: the check exited $status on a gate over the limit"; failed=1; }
test -f "$summary" || { echo "antenna cases: no summary"; exit 1; }
expect '^over +Ant\.b_Metal2 +30[01]\.[0-9]  gate_over_limit '
expect '^within +Ant\.b_Metal2 +21[01]\.[0-9]  gate_within_allowance '
expect ': 1 gates over the limit, 1 within'
if grep -q gate_with_diode "$summary"; then
    echo "antenna cases: the protected gate was flagged"
    failed=1
fi

# PLATES ON INPUT PINS
python3 tests/cases/antenna_pins.py "$work/pins.gds" "$work/pins.lef" || exit 1
python3 flow/antenna_plates.py "$work/pins.gds" antenna_pins "$work/pins.lef" "$work/pins_loaded.gds" || exit 1
mkdir -p "$work/pins"
python3 flow/antenna_gds.py "$work/pins_loaded.gds" antenna_pins_loaded "$work/pins" --threads 2
status=$?
summary=$work/pins/antenna.txt
test "$status" = 1 || { echo "antenna cases: the check exited $status on a gate behind a bare pin"; failed=1; }
test -f "$summary" || { echo "antenna cases: no summary of the pin cases"; exit 1; }
expect '^over +Ant\.b_Metal3 +7[0-9][0-9]\.[0-9]  antenna_pins_loaded  polygon: \(2\.4,1\.2;'
expect ': 1 gates over the limit, 0 within'

test "$failed" = 0 && echo "antenna cases: PASS"
exit "$failed"
