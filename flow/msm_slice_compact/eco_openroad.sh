#!/usr/bin/env bash
# Runs an ECO step of this level through openroad.sh. A session whose
# reroute stops on a pin without access point records the nets at that pin
# (flow/msm_slice_compact/eco.tcl) and is run again, at most six times in
# all; each new session strips the recorded nets as well.
set -uo pipefail
extra=$(mktemp)
marker=$(mktemp)
trap 'rm -f "$extra" "$marker"' EXIT
for attempt in 1 2 3 4 5 6; do
  : > "$marker"
  REROUTE_EXTRA="$extra" REROUTE_MARKER="$marker" "$(dirname "$0")/openroad.sh" "$@"
  status=$?
  if [ $status -eq 0 ] || [ ! -s "$marker" ]; then
    exit $status
  fi
  echo "eco_openroad.sh: session $attempt stopped in the detailed route on $(cut -d' ' -f1 "$marker"), $(cut -d' ' -f2 "$marker") nets recorded there, $(sort -u "$extra" | wc -l) in all; new session"
done
echo "eco_openroad.sh: the detailed route stopped in all six sessions"
exit 1
