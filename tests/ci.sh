#!/usr/bin/env bash
# ==============================================================================
# ci.sh : the checks of every landing, with a pass count
# ==============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

# One check, logged by name
check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -15 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

# ------------------------------------------------------------------------------
# Reference model and the patched copies, which the lanes below read
# ------------------------------------------------------------------------------
check model python3 tests/test_model.py
check eco_source make eco-source
check spare_eco_source make spare-eco-source
check handshake_source make handshake-source

# ------------------------------------------------------------------------------
# Four lanes side by side. Each writes its own folders (the sign-off runs'
# --out, build/tb/<check>, the layout's build folders), and the patched
# copies are up to date before they start, so no two lanes write one file.
# A lane's lines are printed when every lane has ended.
# ------------------------------------------------------------------------------

# Function at both levels of release 1.0, and of the tile on release 1.1's
# patched copy with the release's configuration
lane_function() {
    check function_tile signoff run signoff/ctp_tile.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff_tile
    # Goals wait for make signoff, because the die-area goal needs the top's layout.
    check function_top signoff run signoff/ctp.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff_top
    check reset_states make xcheck
    check probes make check-probes
}

# The block on release 1.5's patched copy, which holds release 1.1's change
# too, with the rule check on release 1.1's copy
lane_patched() {
    check function_tile_eco signoff run signoff/ctp_tile_1_4.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff_tile_eco
    check rule make check-rule
    check model_spare_eco bash -c "cd build/spare_eco/src && python3 tests/test_model.py"
    check function_top_spare_eco signoff run signoff/ctp_1_5.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff_top_spare_eco
    check probes_spare_eco make check-probes-spare-eco
    check reset_states_spare_eco make xcheck-spare-eco
    check gate_mutants make check-flag-mutants
}

# Release 1.7's block, and the grade's top, on release 1.7's patched copy:
# function, the update handshake bench, probes and reset states
lane_handshake() {
    check function_top_handshake signoff run signoff/ctp_1_7.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff_top_handshake
    check handshake make check-handshake
    check probes_handshake make check-probes-handshake
    check reset_states_handshake make xcheck-handshake
}

# Layout of the tile through global placement, the top's constraints on its
# synthesized netlist, and the same two steps for the 950 ps grade, whose top
# reads the routed grade tile's views
lane_layout() {
    check flow_tile make ci-flow
    check early_top make tile-views early-top
    check flow_grade_tile make ci-grade-tile
    check early_grade_top make early-grade-top
}

# A lane ends with its counts on its last line.
run_lane() {
    local lane=$1
    passed=0
    failed=0
    failures=""
    "lane_$lane" > "build/ci/lane_$lane.txt" 2>&1
    echo "lane $passed $failed$failures" >> "build/ci/lane_$lane.txt"
}

lanes="function patched handshake layout"
for lane in $lanes; do
    run_lane "$lane" &
done
wait

# Counts of the lanes; a lane without its count line (crashed or killed) fails.
for lane in $lanes; do
    file="build/ci/lane_$lane.txt"
    last=$(tail -1 "$file" 2>/dev/null)
    if [ "${last%% *}" != "lane" ]; then
        failed=$((failed + 1))
        failures="$failures lane_$lane"
        echo "FAIL  lane $lane ended without its counts, last lines of $file:"
        tail -15 "$file" 2>/dev/null | sed 's/^/      /'
        continue
    fi
    sed '$d' "$file"
    read -r _ lane_passed lane_failed lane_failures <<< "$last"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
    failures="$failures${lane_failures:+ $lane_failures}"
done

echo "ci: $passed passed, $failed failed in $((SECONDS / 60)) min $((SECONDS % 60)) s"
[ -z "$failures" ] || echo "ci: failed:$failures"
[ "$failed" -eq 0 ]
