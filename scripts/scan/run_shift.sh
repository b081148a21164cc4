#!/usr/bin/env bash
# Scan shift run of one level

set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: SIMULATOR=COMMAND $0 fle_slice|fle_top OUT_DIR NETLIST..." >&2
  exit 2
fi
level=$1
out=$2
shift 2
netlists=("$@")
here=$(dirname "$0")
start=$(date +%s)

fail() {
  echo "scan-shift $level: FAIL, $*"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR names no simulator command"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "$netlist is missing"
done

case $level in
  fle_slice)
    chains=8
    defines=()
    macros=(--macro fakeram_256x128)
    ;;
  fle_top)
    chains=36
    defines=(+define+FLE_TOP)
    macros=(--macro fakeram_256x128 --macro fakeram7_2048x39)
    ;;
  *)
    fail "no level $level"
    ;;
esac
models=(sim/asap7_icg.sv sim/fakeram_256x128.sv sim/fakeram7_2048x39.sv)

rm -rf "$out"
mkdir -p "$out"

# Build the cell models the netlists use
echo "scan-shift $level: cell models"
python3 "$here/cell_models.py" $(printf -- '--netlist %s ' "${netlists[@]}") \
  $(printf -- '--provided %s ' "${models[@]}") --out "$out/asap7_cells.v" \
  || fail "no cell models"

# Trace the chains in the netlist
echo "scan-shift $level: chain trace of ${netlists[*]}"
python3 "$here/trace_chains.py" $(printf -- '--netlist %s ' "${netlists[@]}") --top "$level" \
  "${macros[@]}" --chains "$chains" --svh "$out/chains.svh" --report "$out/chains.tsv" \
  | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chain trace failed, see $out/trace.log"

# Shift every chain in the simulator
{
  echo "+incdir+$out"
  printf '%s\n' "${defines[@]}"
  echo "$here/scan_shift_tb.sv"
  echo "$out/asap7_cells.v"
  printf '%s\n' "${netlists[@]}" "${models[@]}"
} > "$out/files.f"
echo "scan-shift $level: shift simulation"
$SIMULATOR "$out/files.f" 2>&1 | tee "$out/shift.log" | grep --line-buffered '^scan_shift'
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulator exit $status, see $out/shift.log"
grep -q '^scan_shift: PASS' "$out/shift.log" || fail "no PASS line in $out/shift.log"

echo "scan-shift $level: PASS, $(awk -F'\t' '$1 == "total" {print $2}' "$out/chains.tsv") flops on $chains chains, $(( $(date +%s) - start )) s"
