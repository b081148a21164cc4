#!/usr/bin/env bash
# Flat timing of fle_top in both modes and corners

set -uo pipefail
cd "$(dirname "$0")/../.."
: "${FLAT_SESSION:?set by scripts/flat_timing/flat_timing.mk}"
out_dir=${FLAT_DIR:-build/flat_timing}

# Take the routed netlists once both levels have them
top_netlist=${FLAT_TOP_NETLIST:-build/fle_top/final.v}
slice_netlist=${FLAT_SLICE_NETLIST:-build/fle_slice/final.v}
if [ -z "${FLAT_STAGE:-}" ]; then
  if [ -f "$top_netlist" ] && [ -f "$slice_netlist" ]; then
    FLAT_STAGE=final
  else
    FLAT_STAGE=placed
  fi
fi
case $FLAT_STAGE in
  final)
    netlists="$top_netlist $slice_netlist"
    ;;
  placed)
    netlists="build/netlists/fle_top/5_placed.v build/netlists/fle_slice/5_placed.v"
    echo "flat-timing: placed netlists without parasitics and with ideal clocks, an estimate only"
    ;;
  *)
    echo "flat-timing: FAIL, unknown stage $FLAT_STAGE"
    exit 1
    ;;
esac

export FLAT_STAGE
jobs=${FLAT_JOBS:-4}
limit=${FLAT_TIMEOUT:-1800}
export FLAT_TOP=fle_top
export FLAT_NETLISTS=$netlists
export FLAT_SLICE_INSTANCES="u_slice0 u_slice1 u_slice2 u_slice3"

# Take each corner's parasitics from the sign-off's own extraction
parasitics=build/signoff
export FLAT_TOP_SPEF_SS=${FLAT_TOP_SPEF_SS:-$parasitics/fle_top/parasitics/SS.spef}
export FLAT_TOP_SPEF_FF=${FLAT_TOP_SPEF_FF:-$parasitics/fle_top/parasitics/FF.spef}
export FLAT_SLICE_SPEF_SS=${FLAT_SLICE_SPEF_SS:-$parasitics/fle_slice/parasitics/SS.spef}
export FLAT_SLICE_SPEF_FF=${FLAT_SLICE_SPEF_FF:-$parasitics/fle_slice/parasitics/FF.spef}

sessions=()
for mode in func shift; do
  for corner in slow fast; do
    sessions+=("${mode}_${corner}")
  done
done

# Run one session and keep its exit code beside its reports
run_session() {
  local session=$1
  export FLAT_MODE=${session%_*}
  export FLAT_CORNER=${session#*_}
  export FLAT_SDC=constraints/fle_top.$FLAT_MODE.sdc
  export FLAT_OUT=$out_dir/$session
  rm -rf "$FLAT_OUT"
  mkdir -p "$FLAT_OUT"
  timeout "$limit" bash -c "$FLAT_SESSION"
  local status=$?
  echo $status > "$FLAT_OUT/exit"
  if [ $status -eq 124 ]; then
    echo "flat-timing: $session stopped after $limit s"
  fi
  echo "flat-timing: $session finished, exit $status"
}

# Start the sessions, at most $jobs at a time
echo "flat-timing: $FLAT_STAGE netlists, ${#sessions[@]} sessions, $jobs side by side"
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "flat-timing: $session started"
  run_session "$session" &
done
wait

python3 scripts/flat_timing/summarize.py "$out_dir" "${sessions[@]}"
