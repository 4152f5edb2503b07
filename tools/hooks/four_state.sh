#!/usr/bin/env bash
# four-state run of a gate-level bench from X, with the cells' delays and timing checks off, one thread
# usage: four_state.sh FILELIST TOP LOG [PLUSARG ...]
set -euo pipefail
files=$1
top=$2
log=$3
shift 3
poppy sim -nospecify --seed 1 --threads 1 -f "$files" --top "$top" "$@" > "$log" 2>&1
