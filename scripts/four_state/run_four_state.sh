#!/usr/bin/env bash
# Four-state reset run of one level

set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: SIMULATOR=COMMAND [PLUSARGS=...] $0 fle_slice|fle_top rtl|netlist OUT_DIR [NETLIST...]" >&2
  exit 2
fi
level=$1
source=$2
out=$3
shift 3
netlists=("$@")
here=$(dirname "$0")
name="four-state $level $source"
start=$(date +%s)

fail() {
  echo "$name: FAIL, $*"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR names no simulator command"
case $level in
  fle_slice) design=designs/fle_slice.json; defines=() ;;
  fle_top) design=design.json; defines=(+define+FLE_TOP) ;;
  *) fail "no level $level" ;;
esac
models=(sim/asap7_icg.sv sim/fakeram_256x128.sv sim/fakeram7_2048x39.sv)

rm -rf "$out"
mkdir -p "$out"

# Collect the design sources
case $source in
  netlist)
    [ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
    for netlist in "${netlists[@]}"; do
      [ -f "$netlist" ] || fail "$netlist is missing"
    done
    python3 scripts/scan/cell_models.py $(printf -- '--netlist %s ' "${netlists[@]}") \
      $(printf -- '--provided %s ' "${models[@]}") --out "$out/asap7_cells.v" || fail "no cell models"
    sources=("$out/asap7_cells.v" "${netlists[@]}")
    ;;
  rtl)
    [ -f "$design" ] || fail "$design is missing"
    mapfile -t sources < <(jq -r '.files[]' "$design")
    [ ${#sources[@]} -gt 0 ] || fail "$design lists no files"
    ;;
  *)
    fail "no source kind $source"
    ;;
esac

# Run from the unknown start through the reset
{
  printf '%s\n' "${defines[@]}" ${PLUSARGS:-}
  echo "$here/four_state_tb.sv"
  printf '%s\n' "${sources[@]}" "${models[@]}"
} > "$out/files.f"
echo "$name: simulation${PLUSARGS:+ with $PLUSARGS}"
$SIMULATOR "$out/files.f" 2>&1 | tee "$out/four_state.log" | grep --line-buffered '^four_state'
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulator exit $status, see $out/four_state.log"
grep -q '^four_state: PASS' "$out/four_state.log" || fail "no PASS line in $out/four_state.log"

echo "$name: PASS, $(( $(date +%s) - start )) s"
