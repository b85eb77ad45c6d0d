#!/usr/bin/env bash
# every unit testbench side by side; each must pass, a crash or a missing tool fails
set -uo pipefail
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
out=build/unit
mkdir -p $out

declare -A units=(
  [arbiter]="bash tb/unit/arb/run.sh"
  [book]="make -C tb/unit/book"
  [crossings]="bash tb/unit/common/run.sh"
  [mac]="bash tb/unit/mac/run.sh"
  [feature]="$python tb/unit/feature/run_feature_test.py"
  [regbus]="$python tb/unit/core/run_regbus_test.py"
  [core]="$python tb/unit/core/run_core_test.py"
  [scorer]="bash tb/unit/scorer/run.sh"
  [sdram]="bash tb/unit/sdram/run.sh"
  [usb]="bash tb/unit/usb/run.sh"
  [slices]="bash tb/unit/slices/run.sh"
)

# UNITS, when set, names the units to run; a name that is not a unit fails
selected=${UNITS:-${!units[@]}}
for name in $selected; do
  [ -n "${units[$name]+set}" ] || { echo "unit $name: no such unit testbench"; exit 1; }
done
for name in $selected; do
  rm -f $out/$name.rc
  ( timeout 1800 ${units[$name]} > $out/$name.log 2>&1; echo $? > $out/$name.rc ) &
done
wait

passed=0
failed=0
for name in $(printf '%s\n' $selected | sort); do
  rc=$(cat $out/$name.rc 2>/dev/null || echo missing)
  if [ "$rc" = 0 ]; then
    passed=$((passed + 1))
    echo "unit $name: pass"
  else
    failed=$((failed + 1))
    echo "unit $name: FAIL (exit $rc), last lines of $out/$name.log:"
    tail -n 5 $out/$name.log | sed 's/^/  /'
  fi
done
echo "unit testbenches: $passed passed, $failed failed"
[ $failed = 0 ]
