#!/usr/bin/env bash
# Runs one flow stage script through fast/stage.tcl, with the flow's thread count
set -euo pipefail
[ $# -eq 1 ] || { echo "usage: fast/openroad.sh STAGE.tcl" >&2; exit 2; }
FAST_STAGE="$1" exec openroad -no_init -no_splash -threads "$FLOW_THREADS" -exit fast/stage.tcl
