#!/bin/bash
# Checks that run on every landing

cd "$(dirname "$0")/.."

BLOCKS="subband_equalizer subband_equalizer_four_lane subband_equalizer_compact"

passed=0
failed=0
failures=()
started_all=$SECONDS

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
        return 1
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

# The level-specific steps of one block, in its own build and sign-off folders. The function
# groups run on the metal revision's sources, rtl/ with the revision's patches, which the block
# delivers. The four-lane block's sign-off bench stands for a separate four-lane bench build. The
# compact block's bench, coverage and mutants are the design of record's while its design file
# holds the same sources, defines and bench, which a step of its own shows.
block_steps() {
    local block=$1
    local log=build/ci/$block
    mkdir -p "$log"
    passed=0
    failed=0
    failures=()
    local groups=lock,design,bench,coverage,mutants
    # the lane-count test synthesizes the design of record in its build folder, so it runs in
    # that block's lane, before its placement
    if [ "$block" = subband_equalizer ]; then
        step lanes-test make synth-lanes-test
    fi
    if [ "$block" = subband_equalizer_compact ]; then
        step $block:design-same-test make design-same-test
        step $block:design-same make design-same && groups=lock,design
    fi
    step $block:function signoff_step $log/function.log run signoff/${block}_revision.toml \
        --only $groups -j 6 --out build/signoff/$block-function
    step $block:placement make -j 2 place BLOCK=$block
    step $block:netlist make netlist-check netlist-test BLOCK=$block
    step $block:equivalence make equiv-place BLOCK=$block
    step $block:early signoff_step $log/early.log run signoff/$block.toml \
        --early "$(make -s print-placed-def BLOCK=$block)" --out build/signoff/$block-early
    step $block:floorplan make check-floorplan BLOCK=$block
    step $block:spares make spares-test BLOCK=$block
    if [ "$block" = subband_equalizer ]; then
        step $block:stage-gate-test make metal-eco-gate-test BLOCK=$block
    fi
    if [ "$block" = subband_equalizer_compact ]; then
        step $block:floorplan-settings-test make floorplan-settings-test BLOCK=$block
    fi
    echo "$passed $failed ${failures[*]}" > $log/result
    [ "$failed" -eq 0 ]
}

# The steps on the sources alone: the model, the project's testbench and its failing tests on the
# delivered sources, the tests of the channel hold and of the stall readback mend (with the locked
# testbench on the sources with both changes at two and four lanes) and the unit benches. Each
# builds in folders of its own under build/, apart from the blocks' flow folders.
front_steps() {
    local log=build/ci/front
    mkdir -p "$log"
    passed=0
    failed=0
    failures=()
    step model make model-test
    step bench make bench
    step bench-test make bench-test
    step channel-hold bash eco/channel_hold/run_test.sh
    step stall-readback bash eco/stall_readback/run_test.sh
    step unit make -j 4 unit JOBS=2 SEEDS=5
    echo "$passed $failed ${failures[*]}" > $log/result
    [ "$failed" -eq 0 ]
}

mkdir -p build/ci

# Copy and patch each block's revision sources once, before the lanes that read them start
for block in $BLOCKS; do
    step $block:sources make revision-sources BLOCK=$block
done
sources_passed=$passed
sources_failed=$failed
sources_failures=("${failures[@]}")

# the source steps and the three blocks side by side, each lane with its own log
LANES="front $BLOCKS"
pids=()
front_steps > build/ci/front.log 2>&1 &
pids+=($!)
for block in $BLOCKS; do
    block_steps $block > build/ci/$block.log 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done
passed=$sources_passed
failed=$sources_failed
failures=("${sources_failures[@]}")
for block in $LANES; do
    cat build/ci/$block.log
    if ! read -r block_passed block_failed block_failures < build/ci/$block/result; then
        block_passed=0
        block_failed=1
        block_failures="$block:no-result"
    fi
    passed=$((passed + block_passed))
    failed=$((failed + block_failed))
    [ -n "$block_failures" ] && failures+=($block_failures)
done

# the compact block's netlist is the design of record's
step netlist-same cmp build/flow/synth/subband_equalizer.v build/compact/flow/synth/subband_equalizer.v

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed in $(((SECONDS - started_all) / 60)) min $(((SECONDS - started_all) % 60)) s"
[ "$failed" -eq 0 ]
