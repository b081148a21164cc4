#!/usr/bin/env bash
# Floorplan and scan targets of the top

set -uo pipefail
cd "$(dirname "$0")/.."
export QT_QPA_PLATFORM=offscreen
layout_def=${1:-build/fle_top/final.def}
status=0

# Check the top's layout
echo "check_floorplan: fle_top from $layout_def"
mkdir -p build/fle_top
if ! FLOORPLAN_DEF=$layout_def openroad -no_init -exit scripts/check_floorplan.tcl \
    > build/fle_top/check_floorplan.log 2>&1; then
  grep "^FAIL" build/fle_top/check_floorplan.log
  status=1
fi
tail -n 1 build/fle_top/check_floorplan.log

# Check the wrong case, which must fail on every expected item
echo "check_floorplan: wrong case from tests/cases/floorplan"
FLOORPLAN_DEF=tests/cases/floorplan/wrong_floorplan.def \
  FLOORPLAN_SETTINGS=tests/cases/floorplan/wrong_settings.tcl \
  openroad -no_init -exit scripts/check_floorplan.tcl > build/fle_top/check_floorplan_case.log 2>&1
case_status=$?
if [ $case_status -ne 1 ]; then
  echo "check_floorplan: the wrong case exited $case_status, not 1"
  status=1
fi
while read -r item; do
  case $item in
    "#"* | "") continue ;;
  esac
  if ! grep -q "^FAIL $item:" build/fle_top/check_floorplan_case.log; then
    echo "check_floorplan: the wrong case did not fail $item"
    status=1
  fi
done < tests/cases/floorplan/expected_failures.txt

if [ $status -eq 0 ]; then
  echo "check_floorplan: PASS"
else
  echo "check_floorplan: FAIL"
fi
exit $status
