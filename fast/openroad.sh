#!/usr/bin/env bash
# Speed grade stage runner
set -euo pipefail
[ $# -eq 1 ] || { echo "usage: fast/openroad.sh STAGE.tcl" >&2; exit 2; }

# Run the grade's patched copy of a flow stage script where there is one
stage=$1
copy="$FLOW_OUT/flow/$(basename "$stage")"
if [ "$(dirname "$stage")" = flow ] && [ -f "$copy" ]; then
    stage=$copy
fi
FAST_STAGE="$stage" exec openroad -no_init -no_splash -threads "$FLOW_THREADS" -exit fast/stage.tcl
