#!/usr/bin/env bash
# Four-state simulation for the project's own checks
#   simulate.sh LOG FILELIST TOP [TOP ...] [+PLUSARG ...]
# SAIF activity with SIM_ACTIVITY, SIM_ACTIVITY_SCOPE and SIM_ACTIVITY_FROM (ps), and an end at SIM_STOP (ps)
set -uo pipefail
log=$1 files=$2
shift 2

options=(--timescale 1ns/1ps --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" -f "$files")
plusargs=()
for word in "$@"; do
  case $word in
    +*) plusargs+=("$word") ;;
    *) options+=(--top "$word") ;;
  esac
done
if [ -n "${SIM_ACTIVITY:-}" ]; then
  options+=(--activity "$SIM_ACTIVITY" --activity-scope "$SIM_ACTIVITY_SCOPE" --activity-from "${SIM_ACTIVITY_FROM:-0}")
fi
status=$log.status
rm -f "$status"
if [ -n "${SIM_STOP:-}" ]; then
  options+=(-timeout "$SIM_STOP")
fi

poppy sim "${options[@]}" --status "$status" --status-ended "${plusargs[@]}" > "$log" 2>&1
code=$?

# The simulator ends a run that reaches -timeout with code 1 and says so in its status.
if [ -n "${SIM_STOP:-}" ] && grep -q "^timeout " "$status" 2>/dev/null && ! grep -qE "^ERROR|error:" "$log"; then
  echo "simulation stopped at $(awk '/^timeout/ {print $2}' "$status") ps" >> "$log"
  exit 0
fi
exit $code
