#!/usr/bin/env bash
# Rehearsal change test
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/eco/rehearsal
build=${REHEARSAL_BUILD:-$root/build/rehearsal_test}
jobs=${JOBS:-4}
locked=1
if [ "${1:-}" = "--own-only" ]; then
    locked=0
fi
cd "$root" || exit 1

fail() {
    echo "rehearsal: FAIL $*"
    exit 1
}

# copy the sources twice and patch one copy
echo "rehearsal: sources into $build"
rm -rf "$build"
mkdir -p "$build/base" "$build/patched" || fail "cannot make $build"
cp -r rtl "$build/base/rtl" && cp -r rtl "$build/patched/rtl" || fail "cannot copy rtl"
patch -p1 --batch --forward -d "$build/patched" < "$here/rtl.patch" > "$build/patch.log" 2>&1 \
    || { cat "$build/patch.log"; fail "the patch does not apply to rtl/"; }
sed 's/^/rehearsal: /' "$build/patch.log"
changed=$(diff -rq "$build/base/rtl" "$build/patched/rtl" | wc -l)
[ "$changed" -gt 0 ] || fail "the patch changed no source"
echo "rehearsal: $changed source files changed"

# check that no vector carries the stamp opcode
python3 "$here/unused_opcode.py" --opcode 0x0A | tail -3 || fail "a test vector uses opcode 0x0A"

# see the scan fail on a vector folder with one stamp packet added
mkdir -p "$build/bad_cases/config"
cp tests/cases/config/input.hex "$build/bad_cases/config/input.hex"
echo "0A000001 4 1" >> "$build/bad_cases/config/input.hex"
if python3 "$here/unused_opcode.py" --opcode 0x0A --cases "$build/bad_cases" > "$build/bad_cases.log" 2>&1; then
    fail "the scan passed a vector folder with a stamp packet"
fi
grep -q "FAIL 0x0A in bits 31:24 of 1 control beats" "$build/bad_cases.log" || { cat "$build/bad_cases.log"; fail "the scan failed for another reason"; }
echo "rehearsal: the scan fails on a vector with a stamp packet, as it must"

# Build and run the stamp testbench on one copy of the sources. Registers start random.
run_stamp() {
    local folder=$1
    local sources
    sources=$(python3 scripts/design_files.py rtl design.json | tr ' ' '\n' | sed "s|^rtl/|$folder/rtl/|")
    echo "rehearsal: building the stamp testbench on $folder/rtl"
    verilator --binary --timing --x-initial unique --x-assign unique -j "$jobs" --top-module frame_stamp_tb \
        -Wno-fatal -Wno-lint -Wno-style --assert --Mdir "$folder/obj" \
        $(python3 scripts/design_files.py define-flags design.json) \
        -o bench --timescale 1ns/1ps $sources \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
        "$here/frame_stamp_tb.sv" > "$folder/build.log" 2>&1 \
        || { tail -20 "$folder/build.log"; fail "the stamp testbench does not build on $folder/rtl"; }
    "$folder/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 > "$folder/run.log" 2>&1
    echo $? > "$folder/status"
    grep "^frame_stamp_tb\|^STAMP" "$folder/run.log" | sed 's/^/rehearsal:   /'
}

# the unchanged sources must fail
run_stamp "$build/base"
if [ "$(cat "$build/base/status")" = 0 ] || ! grep -q "^STAMP FAIL" "$build/base/run.log"; then
    fail "the stamp testbench did not fail on the unchanged sources"
fi
grep -q "output sets checked" "$build/base/run.log" || fail "the stamp testbench stopped before its checks on the unchanged sources"

base_verdict="FAIL (expected)"
echo "rehearsal: unchanged sources: $base_verdict"

# the patched sources must pass
run_stamp "$build/patched"
if [ "$(cat "$build/patched/status")" != 0 ] || [ "$(grep -v '^- ' "$build/patched/run.log" | grep . | tail -1)" != "STAMP PASS" ]; then
    fail "the stamp testbench failed on the patched sources"
fi
patched_verdict="PASS"
echo "rehearsal: patched sources: $patched_verdict"

# every run of the locked testbench on the patched sources
locked_verdict="not run"
if [ "$locked" = 1 ]; then
    echo "rehearsal: locked testbench on the patched sources"
    python3 scripts/run_bench.py --build "$build/locked" --jobs "$jobs" --design design.json --rtl "$build/patched/rtl" \
        | tee "$build/locked.log" | sed 's/^/rehearsal:   /'
    [ "${PIPESTATUS[0]}" = 0 ] || fail "the locked testbench fails on the patched sources"
    locked_verdict=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/locked.log" | tail -1)
fi

echo "rehearsal: stamp testbench, unchanged sources: $base_verdict"
echo "rehearsal: stamp testbench, patched sources: $patched_verdict"
echo "rehearsal: locked testbench, patched sources: $locked_verdict"
echo "rehearsal: PASS"
