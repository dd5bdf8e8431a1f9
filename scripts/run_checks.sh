#!/usr/bin/env bash
# Checks run at every landing: function at both levels and of the ECO, the partition of each grade through global
# placement, equivalence of its placed netlist, early constraint checks of every level and the floorplan checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build
results=build/ci-results
rm -rf "$results"
mkdir -p "$results"

# Each step leaves its verdict in a file of its own, so that steps in parallel lanes can be counted afterwards
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci-$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - started)) s)" | tee "$results/$name"
    else
        echo "FAIL $name ($((SECONDS - started)) s)" | tee "$results/$name"
    fi
}

# PARTIAL (or OPEN, with every miss on the pending list) exits 0; FAIL and ERROR do not
verdict() {
    tail -3 "$1" | grep -qE "^SIGNOFF (PARTIAL|OPEN)"
}

signoff_only() {
    local config=$1 checks=$2 out=$3
    signoff run "$config" --only "$checks" -j 4 --out "$out" > "$out.log" 2>&1
    local status=$?
    cat "$out.log"
    [ "$status" -eq 0 ] && verdict "$out.log"
}

signoff_early() {
    local config=$1 input=$2 out=$3
    signoff run "$config" --early "$input" --out "$out" > "$out.log" 2>&1
    local status=$?
    cat "$out.log"
    [ "$status" -eq 0 ] && verdict "$out.log"
}

# The build steps share one make lane, since make's content stamps are not written safely by two makes at
# once. The function checks read only sources and run beside it.
builds() {
    step eco-src make eco-src
    step router-src make router-src
    touch "$results/.sources"

    # Partition through global placement, with the flow's own checks
    step place-part make place-part
    step check-floorplan make check-floorplan
    step check-512 make check-512

    # Equivalence of the placed netlist with the RTL
    step equiv-part make equiv-part

    # Constraints and taps before routing
    step part-early signoff_early signoff/ppc_part.toml build/ppc_part/place.def build/ci-part-early
    step synth-top make synth-top
    step top-early signoff_early signoff/ppc_top.toml build/ppc_top/synth/ppc_top.v build/ci-top-early

    # The 133 MHz grade with clock gates and spare cells: the partition through global placement with its
    # spares, the equivalence of its placed netlist, and the constraints of both levels
    step place-part-133 make GRADE=133 place-part
    step check-clock-gates-133 make GRADE=133 check-clock-gates-placed
    step check-clock-gate-cases make GRADE=133 check-clock-gate-cases
    step check-spares-133 make GRADE=133 check-spares-placed
    step equiv-part-133 make GRADE=133 equiv-part
    step part-133-early signoff_early signoff/ppc_part_133_spare.toml build/ppc_part_133_spare/place.def \
        build/ci-part-133-early
    step synth-top-133 make GRADE=133 synth-top
    step top-133-early signoff_early signoff/ppc_top_133_spare.toml build/ppc_top_133_spare/synth/ppc_top.v \
        build/ci-top-133-early

    # Release 1.5 of both grades: the patched tops' constraints
    step synth-router make synth-router
    step router-early signoff_early signoff/ppc_top_router.toml build/ppc_top_router/synth/ppc_top.v \
        build/ci-router-early
    step synth-router-133 make GRADE=133 synth-router
    step router-133-early signoff_early signoff/ppc_top_133_router.toml build/ppc_top_133_router/synth/ppc_top.v \
        build/ci-router-133-early
}

# Releases 1.1 and 1.5 on their patched copies: lock, design and bench, the 1.5 bench at the period of each
# grade. Their mutants and coverage run in make signoff, because with them this run would pass its time.
patched_function() {
    local sources=$1 name=$2 config=$3
    if grep -q "^PASS" "$results/$sources"; then
        step "$name" signoff_only "$config" lock,design,bench "build/ci-$name"
    else
        echo "FAIL $name (no patched sources)" | tee "$results/$name"
    fi
}

eco_function() {
    while [ ! -e "$results/.sources" ]; do
        sleep 5
    done
    patched_function eco-src eco-function signoff/ppc_top_eco.toml
    patched_function router-src router-function signoff/ppc_top_router.toml &
    patched_function router-src router-133-function signoff/ppc_top_133_router.toml &
    wait
}

# The memory set first, which every make lane reads
step kit make build/kit/memories.mk

# Reference model, then function at both levels: lock, design, bench, mutants and coverage
step model python3 model/test_model.py
step part-function signoff_only signoff/ppc_part.toml lock,design,bench,mutants,coverage build/ci-part-function &
step top-function signoff_only signoff/ppc_top.toml lock,design,bench,mutants,coverage build/ci-top-function &
builds &
eco_function &
wait

echo
passed=$(cat "$results"/* | grep -c "^PASS")
failed=$(cat "$results"/* | grep -c "^FAIL")
for name in $(grep -l "^FAIL" "$results"/* | xargs -r -n 1 basename); do
    echo "=== failed: $name"
    tail -40 "build/ci-$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
