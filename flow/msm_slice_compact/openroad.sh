#!/usr/bin/env bash
# Runs one of A's or B's scripts, the last argument, with this level's settings.
set -euo pipefail
script="${!#}"
FLOW_SCRIPT="$script" exec openroad -no_init -no_splash -exit "${@:1:$#-1}" "$(dirname "$0")/run.tcl"
