#!/usr/bin/env bash
# four-state run of a netlist from X, with the cells' delays and timing checks off
set -euo pipefail
files=$1
top=$2
log=$3
poppy sim -nospecify --seed 1 -f "$files" --top "$top" > "$log" 2>&1
