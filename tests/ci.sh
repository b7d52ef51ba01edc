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
# Reference model
# ------------------------------------------------------------------------------
check model python3 tests/test_model.py

# ------------------------------------------------------------------------------
# Function at both levels
# ------------------------------------------------------------------------------
check function_tile signoff run signoff/ctp_tile.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_tile
# Goals wait for make signoff, because the die-area goal needs the top's layout.
check function_top signoff run signoff/ctp.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_top
check reset_states make xcheck
check probes make check-probes

# ------------------------------------------------------------------------------
# Function of the patched copies with the release's configurations: the tile
# on release 1.1's copy, the block on release 1.5's, which holds release 1.1's
# change too
# ------------------------------------------------------------------------------
check eco_source make eco-source
check function_tile_eco signoff run signoff/ctp_tile_1_4.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_tile_eco
check rule make check-rule
check spare_eco_source make spare-eco-source
check model_spare_eco bash -c "cd build/spare_eco/src && python3 tests/test_model.py"
check function_top_spare_eco signoff run signoff/ctp_1_5.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_top_spare_eco
check probes_spare_eco make check-probes-spare-eco
check reset_states_spare_eco make xcheck-spare-eco
check gate_mutants make check-flag-mutants

# ------------------------------------------------------------------------------
# Layout of the tile through global placement
# ------------------------------------------------------------------------------
check flow_tile make ci-flow

# ------------------------------------------------------------------------------
# Constraints of the top on its synthesized netlist
# ------------------------------------------------------------------------------
check early_top make tile-views early-top

# ------------------------------------------------------------------------------
# 950 ps grade: the tile through placement, and the top's constraints on its
# synthesized netlist, which reads the routed grade tile's views
# ------------------------------------------------------------------------------
check flow_grade_tile make ci-grade-tile
check early_grade_top make early-grade-top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
