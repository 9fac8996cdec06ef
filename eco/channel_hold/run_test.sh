#!/usr/bin/env bash
# Channel hold change test
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/eco/channel_hold
build=${CHANNEL_HOLD_BUILD:-$root/build/channel_hold_test}
patch_file=${CHANNEL_HOLD_PATCH:-$here/rtl.patch}
jobs=${JOBS:-4}
seed=${SEED:-1}
lane_counts="2 4"
netlist=""
netlist_design=design.json

usage() {
    echo "usage: $0 [--lanes 2|4] [--netlist FILE [--design FILE]]"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --lanes) lane_counts=${2:-}; shift ;;
        --netlist) netlist=${2:-}; shift ;;
        --design) netlist_design=${2:-}; shift ;;
        *) usage ;;
    esac
    shift
done
cd "$root" || exit 1

fail() {
    echo "channel hold: FAIL $*"
    exit 1
}

design_of() {
    case $1 in
        2) echo design.json ;;
        4) echo designs/subband_equalizer_four_lane.json ;;
        *) fail "no design file for $1 lanes" ;;
    esac
}

started=$(date +%s)
cases=$(find "$here/cases" -mindepth 1 -maxdepth 1 -type d -printf '%f\n' | sort)
[ -n "$cases" ] || fail "no case folders under $here/cases"
for name in $cases; do
    for file in input.hex output.hex readback.hex case.txt; do
        [ -f "$here/cases/$name/$file" ] || fail "case $name has no $file"
    done
done
echo "channel hold: cases" $cases
rm -rf "$build"
mkdir -p "$build" || fail "cannot make $build"

# Play every case on one bench build. $1 folder with obj/bench, $2 label, $3 extra plusargs.
# Each run's verdict goes to FOLDER/CASE[.LABEL].verdict: pass, or the fail line.
play_cases() {
    local folder=$1
    local label=$2
    local extra=$3
    local name log verdict status begin
    for name in $cases; do
        log=$folder/$name${label:+.$label}.log
        begin=$(date +%s.%N)
        timeout 600 "$folder/obj/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 +case="$name" $extra > "$log" 2>&1
        status=$?
        verdict=$(grep -v '^- ' "$log" | grep -E '^CHANNEL_HOLD (PASS|FAIL)' | head -1)
        if [ "$status" = 0 ] && [ "$(grep -v '^- ' "$log" | grep . | tail -2 | tr '\n' ' ')" = "CHANNEL_HOLD PASS BENCH PASS " ] \
            && grep -q "^channel_hold_tb: spec checks:" "$log" && grep -q "^channel_hold_tb: case $name: .* 0 errors$" "$log"; then
            verdict=pass
        elif [ "$status" = 124 ]; then
            verdict="CHANNEL_HOLD FAIL time-out of the simulator after 600 s"
        elif [ -z "$verdict" ]; then
            verdict="CHANNEL_HOLD FAIL no verdict, exit status $status: $(grep -v '^- ' "$log" | grep . | tail -1)"
        fi
        echo "$verdict" > "$folder/$name${label:+.$label}.verdict"
        printf 'channel hold:   %-17s %-14s %5.1f s  %s\n' "$name" "${label:-plain}" \
            "$(awk -v now="$(date +%s.%N)" -v then="$begin" 'BEGIN { print now - then }')" "$verdict"
    done
}

# Build the bench. $1 folder, $2 design file, $3 and on: the design's sources.
build_bench() {
    local folder=$1
    local design=$2
    shift 2
    local begin
    begin=$(date +%s)
    mkdir -p "$folder"
    verilator --binary --timing --x-initial unique --x-assign unique -j "$jobs" --top-module channel_hold_tb \
        -Wno-fatal -Wno-lint -Wno-style --assert --Mdir "$folder/obj" \
        $(python3 scripts/design_files.py define-flags "$design") \
        -o bench --timescale 1ns/1ps "$@" \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
        "$here/channel_hold_tb.sv" > "$folder/build.log" 2>&1 \
        || { tail -20 "$folder/build.log"; fail "the channel hold testbench does not build in $folder"; }
    echo "channel hold: built $folder in $(( $(date +%s) - begin )) s"
}

# netlist mode: every case on one gate netlist, which must pass
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    lanes=$(python3 scripts/design_files.py lanes "$netlist_design") || fail "cannot read $netlist_design"
    echo "channel hold: gate netlist $netlist at $lanes lanes ($netlist_design)"
    folder=$build/netlist
    # Take the cell models from the slow corner's Liberty functions, without delays, as sign-off
    # and the workload's activity run simulate a netlist
    liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    [ -f "$liberty" ] || fail "no cell library $liberty"
    python3 scripts/simulation_netlist.py --netlist "$netlist" --out "$folder" --liberty "$liberty" \
        --models tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v --bench "$here/channel_hold_tb.sv" \
        | sed 's/^/channel hold: /'
    [ "${PIPESTATUS[0]}" = 0 ] || fail "cannot prepare $netlist for simulation"
    begin=$(date +%s)
    verilator --binary --timing --x-initial unique --x-assign unique -j "$jobs" --top-module channel_hold_tb \
        -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$folder/obj" \
        $(python3 scripts/design_files.py define-flags "$netlist_design") \
        -o bench --timescale 1ns/1ps -f "$folder/files.f" > "$folder/build.log" 2>&1 \
        || { tail -20 "$folder/build.log"; fail "the channel hold testbench does not build on $netlist"; }
    echo "channel hold: built the netlist bench in $(( $(date +%s) - begin )) s"
    play_cases "$folder" reset "+reset_in_hold"
    failed=$(grep -Lx pass "$folder"/*.verdict | wc -l)
    [ "$failed" = 0 ] || fail "$failed of $(echo $cases | wc -w) cases fail on $netlist"
    echo "channel hold: every case passes on $netlist in $(( $(date +%s) - started )) s"
    echo "channel hold: PASS"
    exit 0
fi

# copy the sources twice and patch one copy
[ -f "$patch_file" ] || fail "no patch at $patch_file"
mkdir -p "$build/base" "$build/patched" || fail "cannot make $build"
cp -r rtl "$build/base/rtl" && cp -r rtl "$build/patched/rtl" || fail "cannot copy rtl"
patch -p1 --batch --forward -d "$build/patched" < "$patch_file" > "$build/patch.log" 2>&1 \
    || { cat "$build/patch.log"; fail "the patch does not apply to rtl/"; }
sed 's/^/channel hold: /' "$build/patch.log"
changed=$(diff -rq "$build/base/rtl" "$build/patched/rtl" | wc -l)
[ "$changed" -gt 0 ] || fail "the patch changed no source"
echo "channel hold: $changed source files changed"

# no locked vector sends opcode 0x08, and every case of the change does
python3 eco/rehearsal/unused_opcode.py --opcode 0x08 | tail -2 | sed 's/^/channel hold: /'
[ "${PIPESTATUS[0]}" = 0 ] || fail "a locked vector sends opcode 0x08"
for name in $cases; do
    mkdir -p "$build/opcode/$name/$name"
    cp "$here/cases/$name/input.hex" "$build/opcode/$name/$name/input.hex"
    if python3 eco/rehearsal/unused_opcode.py --opcode 0x08 --cases "$build/opcode/$name" > "$build/opcode/$name.log" 2>&1; then
        fail "case $name sends no opcode 0x08"
    fi
    grep -q "FAIL 0x08 in bits 31:24 of" "$build/opcode/$name.log" || { cat "$build/opcode/$name.log"; fail "the scan of case $name failed for another reason"; }
done
echo "channel hold: every case of the change sends opcode 0x08"

# see the scan fail on a locked folder with one 0x08 beat added
mkdir -p "$build/bad_cases/config"
cp tests/cases/config/input.hex "$build/bad_cases/config/input.hex"
echo "08000004 4 1" >> "$build/bad_cases/config/input.hex"
if python3 eco/rehearsal/unused_opcode.py --opcode 0x08 --cases "$build/bad_cases" > "$build/bad_cases.log" 2>&1; then
    fail "the scan passed a vector folder with a channel hold packet"
fi
grep -q "FAIL 0x08 in bits 31:24 of 1 control beats" "$build/bad_cases.log" || { cat "$build/bad_cases.log"; fail "the scan failed for another reason"; }
echo "channel hold: the scan fails on a locked folder with one 0x08 beat added, as it must"

# every case at each lane count, on the unchanged and the patched sources
summary=()
for lanes in $lane_counts; do
    design=$(design_of "$lanes")
    sources=$(python3 scripts/design_files.py rtl "$design") || fail "cannot read $design"
    [ "$(python3 scripts/design_files.py lanes "$design")" = "$lanes" ] || fail "$design does not define $lanes lanes"
    for copy in base patched; do
        folder=$build/lanes$lanes/$copy
        build_bench "$folder" "$design" $(echo "$sources" | tr ' ' '\n' | sed "s|^rtl/|$build/$copy/rtl/|")
    done

    # The unchanged sources must fail every case on a compare or a check, and the checks from
    # the specification must fail without the vectors too.
    echo "channel hold: unchanged sources at $lanes lanes, every case must fail"
    play_cases "$build/lanes$lanes/base" "" ""
    play_cases "$build/lanes$lanes/base" reset "+reset_in_hold"
    play_cases "$build/lanes$lanes/base" spec "+spec_only"
    for verdict in "$build/lanes$lanes/base"/*.verdict; do
        run=$(basename "$verdict" .verdict)
        case $run in
            *.spec) grep -q "^CHANNEL_HOLD FAIL check: " "$verdict" \
                        || fail "the checks from the specification did not fail run $run on the unchanged sources at $lanes lanes: $(cat "$verdict")" ;;
            *) grep -qE "^CHANNEL_HOLD FAIL (compare|check): " "$verdict" \
                   || fail "run $run did not fail on a compare or a check on the unchanged sources at $lanes lanes: $(cat "$verdict")" ;;
        esac
    done
    summary+=("unchanged sources, $lanes lanes: $(ls "$build/lanes$lanes/base"/*.verdict | wc -l) runs fail, as they must")

    echo "channel hold: patched sources at $lanes lanes, every case must pass"
    play_cases "$build/lanes$lanes/patched" "" ""
    play_cases "$build/lanes$lanes/patched" reset "+reset_in_hold"
    failed=$(grep -Lx pass "$build/lanes$lanes/patched"/*.verdict | wc -l)
    [ "$failed" = 0 ] || fail "$failed runs fail on the patched sources at $lanes lanes"
    summary+=("patched sources, $lanes lanes: $(ls "$build/lanes$lanes/patched"/*.verdict | wc -l) runs pass")
done

for line in "${summary[@]}"; do
    echo "channel hold: $line"
done
echo "channel hold: done in $(( $(date +%s) - started )) s"
echo "channel hold: PASS"
