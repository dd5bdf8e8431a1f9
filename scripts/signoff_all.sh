#!/usr/bin/env bash
# Every level from its sources to GDS, the ECOs of releases 1.1 and 1.5 and the 133 MHz grade, the sign-off
# command at each level, and the project's own checks. With the argument 133 it runs the 133 MHz grade's steps alone,
# and with 1.5 the steps of release 1.5 in both grades: each partition and its sign-off, the released top's layout,
# and the ECO with its sign-off, own checks and hand-off. GRADE_133_RELEASE picks the grade's release.
set -uo pipefail
cd "$(dirname "$0")/.."
only=${1:-}

mkdir -p build
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" > "build/signoff-all-$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -20 "build/signoff-all-$name.log"
    fi
}

# A level passes only with SIGNOFF PASS; OPEN means every miss is on the pending list
level() {
    signoff run "$1" -j "${SIGNOFF_CORES:-8}" | tee "build/signoff-all-$2.verdict"
    tail -1 "build/signoff-all-$2.verdict" | grep -q "^SIGNOFF PASS"
}

grade_116() {
    # Partition
    step part-layout make gds-part views-part
    step part-signoff level signoff/ppc_part.toml ppc_part

    # Top, on the partition's views
    step top-layout make gds-top
    step top-signoff level signoff/ppc_top.toml ppc_top

    # The project's own checks
    for check in check-512 check-floorplan check-floorplan-top check-scan-part check-scan-top check-reset-part \
            check-reset-top check-skew-part check-skew-top check-flat check-current check-ir check-views-part \
            check-views-top check-views-cases; do
        step "$check" make "$check"
    done

    # Hand-off views, their checks and the top's timing from them alone
    step handoff make handoff
    step check-512-cases make check-512-cases
    step check-handoff-sdc make check-handoff-sdc
    step handoff-timing make handoff-timing
    # The same with the partitions as their views and the flow platform's copy of the kit's Liberty, as the
    # sign-off timing reads them
    step handoff-timing-views make handoff-timing HANDOFF_TIMING_PARTS=liberty \
        HANDOFF_TIMING_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib"

    # Release 1.1: the ECO on the routed top, its sign-off, the own checks on its layout and its hand-off, which
    # ends with the 512x64 check
    step eco-layout make gds-eco views-eco
    step eco-signoff level signoff/ppc_top_eco.toml ppc_top_eco
    for check in check-flat-eco check-floorplan-eco check-scan-eco check-reset-eco check-skew-eco check-current-eco \
            check-ir-eco; do
        step "$check" make "$check"
    done
    step handoff-eco make handoff-eco
    step check-handoff-sdc-eco make check-handoff-sdc-eco
    step handoff-timing-eco make handoff-timing-eco HANDOFF_TIMING_PARTS=liberty \
        HANDOFF_TIMING_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib"
    step check-512-eco make check-512-eco

    # Release 1.5: the router's port decision and the 1.1 change as one ECO on the routed 1.0 top, with its
    # sign-off, own checks and hand-off
    router_release
}

# Release 1.5 of the grade that make's arguments name: the ECO on the grade's released top, its sign-off, the
# own checks on its layout and its hand-off, which ends with the 512x64 check
router_release() {
    local grade=("$@") suffix=${1:+-133} level=ppc_top_router
    [ $# -gt 0 ] && level=ppc_top_133_router
    step "router-layout$suffix" make "${grade[@]}" gds-router views-router
    step "router-signoff$suffix" level "signoff/$level.toml" "$level"
    for check in check-flat-router check-floorplan-router check-scan-router check-reset-router check-skew-router \
            check-current-router check-ir-router check-views-router; do
        step "$check$suffix" make "${grade[@]}" "$check"
    done
    if [ $# -gt 0 ]; then
        step "check-clock-gates-router$suffix" make "${grade[@]}" check-clock-gates-router
        step "check-spares-router$suffix" make "${grade[@]}" check-spares-router
    fi
    step "handoff-router$suffix" make "${grade[@]}" handoff-router
    step "check-handoff-sdc-router$suffix" make "${grade[@]}" check-handoff-sdc-router
    step "handoff-timing-router$suffix" make "${grade[@]}" handoff-timing-router HANDOFF_TIMING_PARTS=liberty \
        HANDOFF_TIMING_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib"
    step "check-512-router$suffix" make "${grade[@]}" check-512-router
}

# The 133 MHz grade of the 1.1 design, from the patched sources, with its sign-off, own checks and hand-off,
# which ends with the 512x64 check. Release 1.2 builds it without clock gates, release 1.3 with them, and
# release 1.4 with clock gates and spare cells.
grade_133() {
    local release=$1 grade level_suffix
    case "$release" in
        1.2) grade=(GRADE=133 CLOCK_GATING=off); level_suffix=_133 ;;
        1.3) grade=(GRADE=133 CLOCK_GATING=on SPARE_CELLS=off); level_suffix=_133_gated ;;
        1.4) grade=(GRADE=133 CLOCK_GATING=on SPARE_CELLS=on); level_suffix=_133_spare ;;
        *) echo "no release $release of the 133 MHz grade"; failed=$((failed + 1)); failures+=("grade-133"); return ;;
    esac
    step part-133-layout make "${grade[@]}" eco-src gds-part views-part
    step part-133-signoff level "signoff/ppc_part$level_suffix.toml" "ppc_part$level_suffix"
    step top-133-layout make "${grade[@]}" gds-top views-top
    step top-133-signoff level "signoff/ppc_top$level_suffix.toml" "ppc_top$level_suffix"
    for check in check-floorplan check-floorplan-top check-scan-part check-scan-top check-reset-part \
            check-reset-top check-skew-part check-skew-top check-flat check-current check-ir check-views-part \
            check-views-top check-clock-gates; do
        step "$check-133" make "${grade[@]}" "$check"
    done
    if [ "$release" = 1.4 ]; then
        step check-spares-133 make "${grade[@]}" check-spares
        step check-spares-cases-133 make "${grade[@]}" check-spares-cases
    fi
    step handoff-133 make "${grade[@]}" handoff
    step check-handoff-sdc-133 make "${grade[@]}" check-handoff-sdc
    step handoff-timing-133 make "${grade[@]}" handoff-timing
    step handoff-timing-views-133 make "${grade[@]}" handoff-timing HANDOFF_TIMING_PARTS=liberty \
        HANDOFF_TIMING_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib"
    step check-512-133 make "${grade[@]}" check-512-grade
    if [ "$release" = 1.4 ]; then
        router_release "${grade[@]}"
    fi
}

# The grade's release that make signoff builds, 1.4 since both its levels signed off with the goals met
release_133=${GRADE_133_RELEASE:-1.4}

if [ "$only" = 133 ]; then
    grade_133 "$release_133"
elif [ "$only" = 1.5 ]; then
    step part-layout make gds-part views-part
    step part-signoff level signoff/ppc_part.toml ppc_part
    step top-layout make gds-top
    router_release
    grade=(GRADE=133 CLOCK_GATING=on SPARE_CELLS=on)
    step part-133-layout make "${grade[@]}" eco-src gds-part views-part
    step part-133-signoff level signoff/ppc_part_133_spare.toml ppc_part_133_spare
    step top-133-layout make "${grade[@]}" gds-top views-top
    router_release "${grade[@]}"
else
    grade_116
    grade_133 "$release_133"
fi

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
