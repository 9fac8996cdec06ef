#!/bin/bash
# Checks that run on every landing

cd "$(dirname "$0")/.."

# Lane count that the bench also runs, besides the value of record in the Makefile
OTHER_LANES=${OTHER_LANES:-4}

passed=0
failed=0
failures=()

# run one step and count it
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name FAILED in $((SECONDS - started)) s"
    fi
}

# sign-off verdicts other than PASS, OPEN and PARTIAL fail the step
signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/ci

step model make model-test
step bench make bench
step bench-lanes-$OTHER_LANES make bench LANES=$OTHER_LANES
step bench-test make bench-test
step unit make -j 4 unit JOBS=2 SEEDS=5
step function signoff_step build/ci/function.log run signoff/subband_equalizer.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function
step placement make -j 2 place
step equivalence make equiv-place
step early signoff_step build/ci/early.log run signoff/subband_equalizer.toml --early "$(make -s print-placed-def)"
step floorplan make check-floorplan

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
