#!/usr/bin/env bash
# Hand-off read-back

set -uo pipefail
cd "$(dirname "$0")/../.."
: "${READ_TOP:?}" "${READ_NETLIST:?}" "${READ_SPEF:?}" "${READ_SDC:?}" "${READ_LIBS:?}" "${READ_LOG:?}"
mkdir -p "$(dirname "$READ_LOG")"

for file in "$READ_NETLIST" "$READ_SPEF" "$READ_SDC" $READ_LIBS; do
  if [ ! -f "$file" ]; then
    echo "read-back: FAIL, $file is missing"
    exit 1
  fi
done

echo "read-back: $READ_TOP, $(basename "$READ_NETLIST") with $(basename "$READ_SPEF") and $(basename "$READ_SDC")"
timeout "${READ_TIMEOUT:-1800}" sta -no_splash -threads "${READ_THREADS:-4}" -exit scripts/handoff/read_back.tcl \
  > "$READ_LOG" 2>&1
status=$?
grep "^read-back: " "$READ_LOG" | grep -v "check_setup: " || true
setup_lines=$(grep -c "^read-back: check_setup: " "$READ_LOG")
echo "read-back: check_setup gave $setup_lines lines"
grep -m 5 "^read-back: check_setup: " "$READ_LOG" || true
grep -A1 "^worst slack" "$READ_LOG" | grep "^worst" | sed 's/^/read-back: /'

# Fail on every error, and on every warning that is not about a cell library
libraries=$(printf '%s\n' $READ_LIBS)
problems=$(grep -E "^(Warning|Error)" "$READ_LOG" | grep -v -F -f <(echo "$libraries") | sort | uniq -c | sort -rn)
if [ -n "$problems" ]; then
  echo "read-back: messages of the timer:"
  echo "$problems" | head -n 10 | sed 's/^/read-back:   /'
fi
if [ $status -eq 124 ]; then
  echo "read-back: $READ_TOP FAIL, stopped after ${READ_TIMEOUT:-1800} s"
  exit 1
fi
if [ $status -ne 0 ] || [ -n "$problems" ] || ! grep -q "^read-back: $READ_TOP read$" "$READ_LOG"; then
  echo "read-back: $READ_TOP FAIL (exit $status), log in $READ_LOG"
  exit 1
fi
echo "read-back: $READ_TOP pass"
