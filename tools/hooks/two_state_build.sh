#!/usr/bin/env bash
# two-state build of a bench by the simulator's Verilator-compatible mode, which takes Verilator's options
# usage: two_state_build.sh LOG OPTION_OR_FILE ...
set -euo pipefail
log=$1
shift
poppy verilate "$@" > "$log" 2>&1
