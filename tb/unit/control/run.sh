#!/usr/bin/env bash
# Control unit tests
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/control}
HERE=$ROOT/tb/unit/control
SEEDS=${SEEDS:-10}
JOBS=${JOBS:-4}
mkdir -p "$BUILD"
cd "$BUILD"

# lint the units
echo "control: lint"
R=$ROOT/rtl
GATE_MODEL=$ROOT/tb/models/sky130_fd_sc_hd__sdlclkp_4.v
LINT="verilator --lint-only -Wall $HERE/lint.vlt"
$LINT "$R/input_framer.sv"
$LINT --top-module input_fifo "$R/input_fifo.sv" "$R/input_fifo_write.sv" \
    "$R/input_fifo_read.sv" "$R/synchronizer.sv" "$R/reset_synchronizer.sv" "$R/clock_gate.sv" "$GATE_MODEL"
$LINT "$R/config_decoder.sv"
for lanes in 4 2; do
    $LINT -GLANES="$lanes" "$R/sequencer.sv"
    $LINT -GLANES="$lanes" --top-module output_queue "$R/output_queue.sv" "$R/clock_gate.sv" "$GATE_MODEL"
done

FIFO="input_framer.sv input_fifo.sv input_fifo_write.sv input_fifo_read.sv reset_synchronizer.sv clock_gate.sv"
CHAIN="$FIFO synchronizer.sv sequencer.sv config_decoder.sv output_queue.sv"

# build a bench from a folder of sources: name, top, source folder, bench files, unit files
build() {
    local name=$1 top=$2 source=$3 bench=$4
    shift 4
    local files=""
    for file in "$@"; do
        files="$files $source/$file"
    done
    verilator --binary --timing -j "$JOBS" --x-assign unique --x-initial unique -Wno-fatal \
        --top-module "$top" -Mdir "obj_$name" -o "$top" "$HERE/lint.vlt" $bench $files \
        > "build_$name.log" 2>&1 || { tail -20 "build_$name.log"; exit 1; }
}

echo "control: building testbenches"
build fifo input_fifo_tb "$R" "$HERE/input_fifo_tb.sv $GATE_MODEL" $FIFO synchronizer.sv
build fifo_jitter input_fifo_tb "$R" "$HERE/input_fifo_tb.sv $HERE/synchronizer_jitter.sv $GATE_MODEL" $FIFO
build config config_decoder_tb "$R" "$HERE/config_decoder_tb.sv" config_decoder.sv
build sequencer sequencer_tb "$R" "$HERE/sequencer_tb.sv" sequencer.sv
build output output_queue_tb "$R" "$HERE/output_queue_tb.sv $GATE_MODEL" output_queue.sv clock_gate.sv
build sequencer_2 sequencer_tb "$R" "-GLANES=2 $HERE/sequencer_tb.sv" sequencer.sv
build output_2 output_queue_tb "$R" "-GLANES=2 $HERE/output_queue_tb.sv $GATE_MODEL" output_queue.sv clock_gate.sv
build chain control_chain_tb "$R" "$HERE/control_chain_tb.sv $GATE_MODEL" $CHAIN

passed=0
failed=0

# run a bench over seeds and compare its verdict with the expected one
check() {
    local name=$1 want=$2 seeds=$3
    shift 3
    local verdict=PASS
    for seed in $(seq 1 "$seeds"); do
        local log="run_${name}_$seed.log"
        timeout 600 "$@" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
        if ! grep -q ": PASS$" "$log"; then
            verdict=FAIL
            break
        fi
    done
    if [ "$verdict" = "$want" ]; then
        passed=$((passed + 1))
        echo "control: $name ok ($verdict over $seeds seeds)"
    else
        failed=$((failed + 1))
        echo "control: $name FAILED (expected $want), see $BUILD/$log"
        grep -m 3 -E "ERROR|Error" "$log" || true
    fi
}

echo "control: running"
check fifo PASS "$SEEDS" obj_fifo/input_fifo_tb +resets=400
check fifo_jitter PASS "$SEEDS" obj_fifo_jitter/input_fifo_tb +resets=400
check fifo_core_reset_only PASS 3 obj_fifo_jitter/input_fifo_tb +resets=200 +only_core
check config PASS "$SEEDS" obj_config/config_decoder_tb
check sequencer PASS "$SEEDS" obj_sequencer/sequencer_tb
check output PASS "$SEEDS" obj_output/output_queue_tb
check sequencer_2 PASS "$SEEDS" obj_sequencer_2/sequencer_tb
check output_2 PASS "$SEEDS" obj_output_2/output_queue_tb
check chain PASS "$SEEDS" obj_chain/control_chain_tb +resets=100
check chain_recovery PASS 1 obj_chain/control_chain_tb +resets=5 +measure
grep -h "tready back" run_chain_recovery_1.log || true

# each bench must reject a broken unit
mutate() {
    local name=$1 file=$2 old=$3 new=$4
    rm -rf "mutant_$name"
    mkdir -p "mutant_$name"
    cp "$R"/*.sv "$HERE/synchronizer_jitter.sv" "mutant_$name/"
    python3 - "mutant_$name/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
assert old in text, old
open(path, "w").write(text.replace(old, new, 1))
PY
}

echo "control: broken units"
mutate jump input_fifo_write.sv "write_pointer <= gray_to_binary(write_gray);" "write_pointer <= '0; write_gray <= '0;"
build mutant_jump input_fifo_tb "$BUILD/mutant_jump" "$HERE/input_fifo_tb.sv $GATE_MODEL" $FIFO synchronizer.sv
check mutant_jump FAIL 1 obj_mutant_jump/input_fifo_tb +resets=200

mutate ready input_fifo.sv "assign any_reset_n = rst_fe_n & rst_core_n;" "assign any_reset_n = rst_fe_n;"
build mutant_ready input_fifo_tb "$BUILD/mutant_ready" "$HERE/input_fifo_tb.sv $GATE_MODEL" $FIFO synchronizer.sv
check mutant_ready FAIL 1 obj_mutant_ready/input_fifo_tb +resets=200

mutate packet config_decoder.sv "if (last && !config_readback) begin" "if (last) begin"
build mutant_packet config_decoder_tb "$BUILD/mutant_packet" "$HERE/config_decoder_tb.sv" config_decoder.sv
check mutant_packet FAIL 1 obj_mutant_packet/config_decoder_tb

mutate sweep sequencer.sv "assign sweep_last = sweep & (cycle == CYCLE_BITS'(BLOCK - 1));" \
    "assign sweep_last = sweep & (cycle == CYCLE_BITS'(BLOCK - 2));"
build mutant_sweep sequencer_tb "$BUILD/mutant_sweep" "$HERE/sequencer_tb.sv" sequencer.sv
check mutant_sweep FAIL 1 obj_mutant_sweep/sequencer_tb

mutate credit output_queue.sv "frame_credit <= ((in_flight + queue_count + (frame_start ? 5'd4 : 5'd0)) <= 5'(DEPTH - 4)) & ~stall_busy;" \
    "frame_credit <= (queue_count <= 5'(DEPTH - 4)) & ~stall_busy;"
build mutant_credit output_queue_tb "$BUILD/mutant_credit" "$HERE/output_queue_tb.sv $GATE_MODEL" output_queue.sv clock_gate.sv
check mutant_credit FAIL 1 obj_mutant_credit/output_queue_tb

mutate retire config_decoder.sv "if (retire_decoded) begin" "if (1'b0) begin"
build mutant_retire config_decoder_tb "$BUILD/mutant_retire" "$HERE/config_decoder_tb.sv" config_decoder.sv
check mutant_retire FAIL 1 obj_mutant_retire/config_decoder_tb

mutate marker config_decoder.sv "assign marker  = ~control & last;" "assign marker  = 1'b0;"
build mutant_marker control_chain_tb "$BUILD/mutant_marker" "$HERE/control_chain_tb.sv $GATE_MODEL" $CHAIN
check mutant_marker FAIL 1 obj_mutant_marker/control_chain_tb +resets=100

# Clock gate enables that close the gate wrongly, which the top-level testbench misses. The
# benches are built without assertions, so that only their checks of the data judge.
mutate storage_gate input_fifo_write.sv ".enable      (write_enable)," ".enable      (write_valid),"
build mutant_storage_gate input_fifo_tb "$BUILD/mutant_storage_gate" "--no-assert $HERE/input_fifo_tb.sv $GATE_MODEL" \
    $FIFO synchronizer.sv
check mutant_storage_gate FAIL 1 obj_mutant_storage_gate/input_fifo_tb +resets=400

mutate queue_gate output_queue.sv ".enable      (sample_take)," ".enable      (sample_valid & active),"
build mutant_queue_gate output_queue_tb "$BUILD/mutant_queue_gate" "--no-assert $HERE/output_queue_tb.sv $GATE_MODEL" \
    output_queue.sv clock_gate.sv
check mutant_queue_gate FAIL 1 obj_mutant_queue_gate/output_queue_tb

# A queue gate enable without the frame term must fail the queue's own assertion
mutate queue_open output_queue.sv ".enable      (sample_take)," ".enable      (sample_valid),"
build mutant_queue_open output_queue_tb "$BUILD/mutant_queue_open" "--assert $HERE/output_queue_tb.sv $GATE_MODEL" \
    output_queue.sv clock_gate.sv
check mutant_queue_open FAIL 1 obj_mutant_queue_open/output_queue_tb
grep -m 1 -F "queue clock edge without a sample taken" run_mutant_queue_open_1.log

echo "control: $passed checks passed, $failed failed"
[ "$failed" -eq 0 ]
