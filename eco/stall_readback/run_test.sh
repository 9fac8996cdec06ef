#!/usr/bin/env bash
# Stall readback mend test
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/eco/stall_readback
build=${STALL_READBACK_BUILD:-$root/build/stall_readback_test}
base_patch=$root/eco/channel_hold/rtl.patch
patch_file=${STALL_READBACK_PATCH:-$here/rtl.patch}
jobs=${JOBS:-4}
seed=${SEED:-1}
locked=1
lane_counts="2 4"
netlist=""
netlist_design=design.json

# The input keeps coming in ignored_flowing, where the base already ignores the second request.
# It must pass on both copies, and every other case must fail on the base.
cases="ignored_in_stall ignored_in_wait ignored_flowing marker_wait marker_stall"
base_passes="ignored_flowing"

usage() {
    echo "usage: $0 [--own-only] [--lanes 2|4] [--netlist FILE [--design FILE]]"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --own-only) locked=0 ;;
        --lanes) lane_counts=${2:-}; shift ;;
        --netlist) netlist=${2:-}; shift ;;
        --design) netlist_design=${2:-}; shift ;;
        *) usage ;;
    esac
    shift
done
cd "$root" || exit 1

fail() {
    echo "stall readback: FAIL $*"
    exit 1
}

[ -n "$lane_counts" ] || usage
for lanes in $lane_counts; do
    case $lanes in
        2|4) ;;
        *) fail "no design file for $lanes lanes" ;;
    esac
done

design_of() {
    case $1 in
        2) echo design.json ;;
        4) echo designs/subband_equalizer_four_lane.json ;;
        *) fail "no design file for $1 lanes" ;;
    esac
}

started=$(date +%s)
echo "stall readback: cases $cases"
rm -rf "$build"
mkdir -p "$build" || fail "cannot make $build"

# Play every case on one bench build. $1 folder with obj/bench, $2 list of cases.
# Each run's verdict goes to FOLDER/CASE.verdict: pass, or the fail line.
play_cases() {
    local folder=$1
    local list=$2
    local name log verdict status begin
    for name in $list; do
        log=$folder/$name.log
        begin=$(date +%s.%N)
        timeout 600 "$folder/obj/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 +case="$name" > "$log" 2>&1
        status=$?
        verdict=$(grep -v '^- ' "$log" | grep -E '^STALL_READBACK (PASS|FAIL)' | head -1)
        if [ "$status" = 0 ] && [ "$(grep -v '^- ' "$log" | grep . | tail -2 | tr '\n' ' ')" = "STALL_READBACK PASS BENCH PASS " ] \
            && grep -q "^stall_readback_tb: case $name: .* 0 errors$" "$log"; then
            verdict=pass
        elif [ "$status" = 124 ]; then
            verdict="STALL_READBACK FAIL time-out of the simulator after 600 s"
        elif [ -z "$verdict" ]; then
            verdict="STALL_READBACK FAIL no verdict, exit status $status: $(grep -v '^- ' "$log" | grep . | tail -1)"
        fi
        echo "$verdict" > "$folder/$name.verdict"
        printf 'stall readback:   %-17s %5.1f s  %s\n' "$name" \
            "$(awk -v now="$(date +%s.%N)" -v then="$begin" 'BEGIN { print now - then }')" "$verdict"
        grep '^stall_readback_tb: figure ' "$log" | sed 's/^stall_readback_tb: /stall readback:     /'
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
    verilator --binary --timing --x-initial unique --x-assign unique -j "$jobs" --top-module stall_readback_tb \
        -Wno-fatal -Wno-lint -Wno-style --assert --Mdir "$folder/obj" \
        $(python3 scripts/design_files.py define-flags "$design") \
        -o bench --timescale 1ns/1ps "$@" \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
        "$here/stall_readback_tb.sv" > "$folder/build.log" 2>&1 \
        || { tail -20 "$folder/build.log"; fail "the stall readback testbench does not build in $folder"; }
    echo "stall readback: built $folder in $(( $(date +%s) - begin )) s"
}

# count of one kind of check error in a log
errors_of() {
    sed -n "s/^stall_readback_tb: check errors: .*\\b$2 \\([0-9]*\\).*/\\1/p" "$1" | tail -1
}

# netlist mode: every case on one gate netlist, which must pass
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    lanes=$(python3 scripts/design_files.py lanes "$netlist_design") || fail "cannot read $netlist_design"
    echo "stall readback: gate netlist $netlist at $lanes lanes ($netlist_design)"
    folder=$build/netlist
    # Take the cell models from the slow corner's Liberty functions, without delays, as the
    # channel hold test does
    liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    [ -f "$liberty" ] || fail "no cell library $liberty"
    python3 scripts/simulation_netlist.py --netlist "$netlist" --out "$folder" --liberty "$liberty" \
        --models tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v --bench "$here/stall_readback_tb.sv" \
        | sed 's/^/stall readback: /'
    [ "${PIPESTATUS[0]}" = 0 ] || fail "cannot prepare $netlist for simulation"
    begin=$(date +%s)
    verilator --binary --timing --x-initial unique --x-assign unique -j "$jobs" --top-module stall_readback_tb \
        -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$folder/obj" \
        $(python3 scripts/design_files.py define-flags "$netlist_design") \
        -o bench --timescale 1ns/1ps -f "$folder/files.f" > "$folder/build.log" 2>&1 \
        || { tail -20 "$folder/build.log"; fail "the stall readback testbench does not build on $netlist"; }
    echo "stall readback: built the netlist bench in $(( $(date +%s) - begin )) s"
    play_cases "$folder" "$cases"
    failed=$(grep -Lx pass "$folder"/*.verdict | wc -l)
    [ "$failed" = 0 ] || fail "$failed of $(echo $cases | wc -w) cases fail on $netlist"
    echo "stall readback: every case passes on $netlist in $(( $(date +%s) - started )) s"
    echo "stall readback: PASS"
    exit 0
fi

# base: rtl/ with the channel hold change; patched: the base with the mend
[ -f "$base_patch" ] || fail "no channel hold patch at $base_patch"
[ -f "$patch_file" ] || fail "no patch at $patch_file"
mkdir -p "$build/base" "$build/patched" || fail "cannot make $build"
cp -r rtl "$build/base/rtl" || fail "cannot copy rtl"
patch -p1 --batch --forward -d "$build/base" < "$base_patch" > "$build/base_patch.log" 2>&1 \
    || { cat "$build/base_patch.log"; fail "the channel hold patch does not apply to rtl/"; }
cp -r "$build/base/rtl" "$build/patched/rtl" || fail "cannot copy the base"
patch -p1 --batch --forward -d "$build/patched" < "$patch_file" > "$build/patch.log" 2>&1 \
    || { cat "$build/patch.log"; fail "the mend does not apply to the base"; }
sed 's/^/stall readback: /' "$build/patch.log"
changed=$(diff -rq "$build/base/rtl" "$build/patched/rtl" | wc -l)
[ "$changed" -gt 0 ] || fail "the mend changed no source"
echo "stall readback: $changed source files changed"

# Break the patched copy in six places, to see the checks that the base runs leave untried
# fail: the stall time, header, weights, length, contiguity, tuser channel and the sample stream.
first_lanes=${lane_counts%% *}
mkdir -p "$build/broken" && cp -r "$build/patched/rtl" "$build/broken/rtl" || fail "cannot copy the patched sources"
python3 - "$build/broken/rtl" <<'EOF' || fail "cannot break the patched copy"
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
edits = [
    ("stall_reader.sv", "localparam int STALL      = 1024;", "localparam int STALL      = 512;"),
    ("stall_reader.sv", "stall_data  <= {8'h06, 1'b1, 2'b00, frames, channel, eq_block};",
     "stall_data  <= {8'h06, 1'b1, 2'b00, 3'd0, channel, eq_block};"),
    ("stall_reader.sv", "(word[0] ? 32'd0 : UNITY)", "(word[0] ? 32'd1 : UNITY)"),
    ("output_queue.sv", "m_axis_tvalid <= send_readback | send_sample;",
     "m_axis_tvalid <= (send_readback & send_index != 6'd5) | send_sample;"),
    ("output_queue.sv", "m_axis_tuser <= {1'b1, readback_buffer[0][17:16]};",
     "m_axis_tuser <= {1'b1, ~readback_buffer[0][17:16]};"),
    ("output_queue.sv", "m_axis_tlast <= queue[queue_head][33:32] == 2'd3;",
     "m_axis_tlast <= queue[queue_head][33:32] == 2'd2;"),
]
for name, old, new in edits:
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: '{old}' occurs {text.count(old)} times, not once")
    path.write_text(text.replace(old, new))
EOF
design=$(design_of "$first_lanes")
sources=$(python3 scripts/design_files.py rtl "$design") || fail "cannot read $design"
build_bench "$build/broken/lanes$first_lanes" "$design" $(echo "$sources" | tr ' ' '\n' | sed "s|^rtl/|$build/broken/rtl/|")
echo "stall readback: broken copy at $first_lanes lanes, marker_wait must fail on every kind of check that it holds"
play_cases "$build/broken/lanes$first_lanes" marker_wait
log=$build/broken/lanes$first_lanes/marker_wait.log
grep -qx pass "$build/broken/lanes$first_lanes/marker_wait.verdict" && fail "marker_wait passes on the broken copy"
grep '^stall_readback_tb: check errors: ' "$log" | sed 's/^stall_readback_tb: /stall readback:     /'
for kind in early header weights length contiguous channel stream; do
    count=$(errors_of "$log" "$kind")
    [ -n "$count" ] && [ "$count" -gt 0 ] || fail "the $kind check did not fail on the broken copy"
done

# every case at each lane count, on the base and the patched sources
summary=()
for lanes in $lane_counts; do
    design=$(design_of "$lanes")
    sources=$(python3 scripts/design_files.py rtl "$design") || fail "cannot read $design"
    [ "$(python3 scripts/design_files.py lanes "$design")" = "$lanes" ] || fail "$design does not define $lanes lanes"
    for copy in base patched; do
        build_bench "$build/lanes$lanes/$copy" "$design" $(echo "$sources" | tr ' ' '\n' | sed "s|^rtl/|$build/$copy/rtl/|")
    done

    echo "stall readback: base at $lanes lanes, every case but $base_passes must fail on a check"
    folder=$build/lanes$lanes/base
    play_cases "$folder" "$cases"
    for name in $cases; do
        if [[ " $base_passes " == *" $name "* ]]; then
            grep -qx pass "$folder/$name.verdict" \
                || fail "case $name, which the base meets, fails on the base at $lanes lanes: $(cat "$folder/$name.verdict")"
        else
            grep -q "^STALL_READBACK FAIL check: " "$folder/$name.verdict" \
                || fail "case $name did not fail on a check on the base at $lanes lanes: $(cat "$folder/$name.verdict")"
        fi
    done

    # the count and bound checks fail where the faults lie
    for name in ignored_in_stall ignored_in_wait; do
        [ "$(errors_of "$folder/$name.log" count)" -gt 0 ] 2>/dev/null \
            || fail "$name failed on the base at $lanes lanes, but not on the packet count"
    done
    for name in marker_wait marker_stall; do
        [ "$(errors_of "$folder/$name.log" bound)" -gt 0 ] 2>/dev/null \
            || fail "$name failed on the base at $lanes lanes, but not on the bound"
    done
    summary+=("base, $lanes lanes: $(( $(echo $cases | wc -w) - $(echo $base_passes | wc -w) )) cases fail on a check, $base_passes passes, as they must")

    echo "stall readback: patched sources at $lanes lanes, every case must pass"
    play_cases "$build/lanes$lanes/patched" "$cases"
    failed=$(grep -Lx pass "$build/lanes$lanes/patched"/*.verdict | wc -l)
    [ "$failed" = 0 ] || fail "$failed cases fail on the patched sources at $lanes lanes"
    summary+=("patched sources, $lanes lanes: $(ls "$build/lanes$lanes/patched"/*.verdict | wc -l) cases pass")
done

# every run of the locked testbench on the patched sources
if [ "$locked" = 1 ]; then
    for lanes in $lane_counts; do
        design=$(design_of "$lanes")
        echo "stall readback: locked testbench on the patched sources at $lanes lanes"
        begin=$(date +%s)
        python3 scripts/run_bench.py --build "$build/locked_lanes$lanes" --jobs "$jobs" --design "$design" \
            --rtl "$build/patched/rtl" | tee "$build/locked_lanes$lanes.log" | sed 's/^/stall readback:   /'
        [ "${PIPESTATUS[0]}" = 0 ] || fail "the locked testbench fails on the patched sources at $lanes lanes"
        result=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$build/locked_lanes$lanes.log" | tail -1)
        [[ "$result" == "12 passed, 0 failed"* ]] || fail "the locked testbench at $lanes lanes gives '$result', not 12 of 12"
        summary+=("locked testbench, patched sources, $lanes lanes: $result ($(( $(date +%s) - begin )) s)")
    done
else
    summary+=("locked testbench: not run (--own-only)")
fi

for line in "${summary[@]}"; do
    echo "stall readback: $line"
done
echo "stall readback: done in $(( $(date +%s) - started )) s"
echo "stall readback: PASS"
