#!/usr/bin/env bash
# =============================================================================
# sim_run.sh : one four-state simulator run with a verdict line
# =============================================================================

# Usage: sim_run.sh LOG SECONDS PASS_LINE TOP [--define NAME] [--incdir DIR]
#                   [+PLUSARG] FILE_LIST...
#
# Passes only when the simulator exits 0 within SECONDS and LOG holds a line
# that starts with PASS_LINE.

set -uo pipefail

if [ $# -lt 5 ]; then
  sed -n '6,10p' "$0" >&2
  exit 2
fi

log=$1
seconds=$2
pass_line=$3
top=$4
shift 4

SIM_TOOL=${SIM_TOOL:-poppy}
command -v "$SIM_TOOL" > /dev/null || { echo "sim_run.sh: $SIM_TOOL not found" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------
# Cell models run without their specify blocks, so gates have no delay and
# every register starts unknown.
options=(sim -nospecify --threads "${THREADS:-4}" --top "$top")
while [ $# -gt 0 ]; do
  case $1 in
    --define) options+=("+define+$2"); shift 2 ;;
    --incdir) options+=("+incdir+$2"); shift 2 ;;
    +*)       options+=("$1"); shift ;;
    *)        [ -f "$1" ] || { echo "sim_run.sh: $1 is missing" >&2; exit 1; }
              options+=(-f "$1"); shift ;;
  esac
done

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$seconds" "$SIM_TOOL" "${options[@]}" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  echo "FAIL $top: no verdict within $seconds s ($log)"
  exit 1
fi
if [ $status -ne 0 ]; then
  tail -n 20 "$log"
  echo "FAIL $top: simulator exit $status after $elapsed s ($log)"
  exit 1
fi
if ! grep -q "^$pass_line" "$log"; then
  tail -n 20 "$log"
  echo "FAIL $top: no '$pass_line' line ($log)"
  exit 1
fi
grep "^$pass_line" "$log"
echo "$top: $elapsed s"
