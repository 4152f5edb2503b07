#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "run.sh: rumur not found (apt-get install rumur)" >&2; exit 1; }

# check NAME SLOTS PARTITIONS EVENTS LINK_DEPTH LIVENESS
check() {
    name=$1
    model=$out/$name.m
    sed -e "s/^  NSLOT: [0-9]*;/  NSLOT: $2;/" \
        -e "s/^  NPART: [0-9]*;/  NPART: $3;/" \
        -e "s/^  NEVENT: [0-9]*;/  NEVENT: $4;/" \
        -e "s/^  DEPTH: [0-9]*;/  DEPTH: $5;/" \
        "$here/slot_protocol.m" > "$model"
    if [ "$6" = no ]; then
        sed -i '/^-- liveness/,$d' "$model"
    fi
    grep -q "^  NSLOT: $2;" "$model" && grep -q "^  NPART: $3;" "$model" \
        && grep -q "^  NEVENT: $4;" "$model" && grep -q "^  DEPTH: $5;" "$model" \
        || { echo "run.sh: cannot set the sizes in $model" >&2; exit 1; }

    rumur --threads "$threads" --deadlock-detection stuttering --output "$out/$name.c" "$model"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    status=0
    "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    grep "states, " "$out/$name.log" || true
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
        echo "FAIL $name (exit $status, see $out/$name.log)"
        failed=$((failed + 1))
    else
        echo "PASS $name"
        passed=$((passed + 1))
    fi
}

passed=0
failed=0
check slots4_parts2 4 2 2 1 yes
check slots2_parts4 2 4 2 1 yes
check slots4_parts2_events3 4 2 3 1 no
check slots3_parts2_depth2 3 2 2 2 yes
check slots2_parts4_depth2 2 4 2 2 yes

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
