#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ci.sh  Unit tests, sign-off subsets and the placement flow
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# step NAME COMMAND...
step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# signoff run; its verdict line must not be FAIL or ERROR
signoff_step() {
    local log=$1
    shift
    signoff run "$@" >"$log" 2>&1
    local status=$?
    tail -n 40 "$log"
    [ $status -eq 0 ] && ! tail -n 1 "$log" | grep -q "SIGNOFF FAIL\|SIGNOFF ERROR"
}

# unit tests
step fma_lane   make -f tests/fma/Makefile
step invert_seq make -f tests/invert/Makefile
step crossing   make -f tests/cdc/Makefile
step tile       make -f tests/tile/Makefile
step block_product make -f tests/unit/Makefile
step model      python3 -m model.check_model

# read-modify-write and broadcast bounds, each with its self-test
step bounds          make -f tests/bounds/Makefile
step bounds_selftest make -f tests/bounds/Makefile selftest

# metal spacing check on a drawn layout with known gaps
step spacing_selftest make check-spacing-selftest

# sign-off subsets
step signoff_tile_bench signoff_step build/ci/signoff_tile.txt signoff/solver_tile.toml --only lock,design,bench,coverage --out build/signoff-ci/solver_tile
step signoff_top_bench  signoff_step build/ci/signoff_top.txt  signoff/solver_top.toml  --only lock,design,bench,coverage --out build/signoff-ci/solver_top

# Mutants of both levels run beside the flow, since each takes minutes of
# simulation on its own cores
mutants() {
    signoff_step "build/ci/mutants_$1.txt" "signoff/$1.toml" --only mutants --out "build/signoff-ci/mutants_$1"
}
( step mutants_tile mutants solver_tile > build/ci/mutants_tile.result 2>&1 ) &
tile_mutants=$!
( step mutants_top mutants solver_top > build/ci/mutants_top.result 2>&1 ) &
top_mutants=$!

# flow through global placement, early sign-off, floorplan check
step flow make ci-flow THREADS=8

# results of the background steps
for level in tile top; do
    if [ "$level" = tile ]; then wait $tile_mutants; else wait $top_mutants; fi
    cat "build/ci/mutants_$level.result"
    if grep -q "^PASS  mutants_$level" "build/ci/mutants_$level.result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("mutants_$level")
    fi
done

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
