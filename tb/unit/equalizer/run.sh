#!/usr/bin/env bash
# Equalizer and RLS engine unit tests
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/equalizer}
HERE=$ROOT/tb/unit/equalizer
JOBS=${JOBS:-4}

# RTL may name a changed copy of rtl/. SUITE=capture runs only the weights
# capture runs, the equalizer with stall reads between frames at both lane counts.
RTL=$(cd "${RTL:-$ROOT/rtl}" && pwd)
SUITE=${SUITE:-all}
mkdir -p "$BUILD"
cd "$BUILD"

UNIT="$RTL/equalizer.sv $RTL/rls_engine.sv $RTL/rls_queue.sv $RTL/rls_multiplier.sv $RTL/reciprocal.sv"
WRAPPERS="$(ls "$RTL"/sram_256x32*.sv) $RTL/clock_gate.sv"
MODELS="$ROOT/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $ROOT/tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
BUILD_FLAGS="--binary --timing --assert -j $JOBS --x-assign unique --x-initial unique"

passed=0
failed=0

count() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "equalizer: $2 ok"
    else
        failed=$((failed + 1))
        echo "equalizer: $2 FAILED"
    fi
}

# run one bench; want PASS, FAIL, or a message that must appear
check() {
    local name=$1 want=$2
    shift 2
    local log="$name.log"
    "$@" +verilator+rand+reset+2 > "$log" 2>&1 || true
    local line
    line=$(grep -E "^(PASS|FAIL)" "$log" | tail -1 || true)
    case "$want" in
        PASS)
            if [ "${line%% *}" = PASS ] && ! grep -q "Assertion failed" "$log"; then
                count ok "$name ($line)"
            else
                count bad "$name, see $BUILD/$log"
                grep -E "ERROR|Error|FAIL" "$log" | head -5 || true
            fi ;;
        FAIL)
            if [ "${line%% *}" = FAIL ]; then
                count ok "$name rejected ($line)"
            else
                count bad "$name was not rejected, see $BUILD/$log"
            fi ;;
        *)
            if grep -q "$want" "$log"; then
                count ok "$name rejected ($(grep -m1 "$want" "$log" | sed 's/.*Assertion failed[^:]*: //'))"
            else
                count bad "$name did not report '$want', see $BUILD/$log"
            fi ;;
    esac
}

# weights reads in every frame position and stall reads right after frames
capture_runs() {
    echo "equalizer: weights capture runs"
    python3 "$HERE/golden.py" equalizer cases/eq_short --blocks 60 --seed 23
    for lanes in 4 2; do
        if [ "$SUITE" = capture ]; then
            verilator $BUILD_FLAGS -Mdir "obj_equalizer_$lanes" --top-module equalizer_tb -GLANES="$lanes" -o equalizer_tb \
                "$HERE/lint.vlt" "$HERE/equalizer_tb.sv" $UNIT $WRAPPERS $MODELS > "build_equalizer_$lanes.log" 2>&1 \
                || { echo "equalizer: build at $lanes lanes failed, see $BUILD/build_equalizer_$lanes.log"; exit 1; }
        fi
        check "equalizer_${lanes}_reads" PASS "./obj_equalizer_$lanes/equalizer_tb" +case=cases/eq_short +holds=50
        check "equalizer_${lanes}_stall_reads" PASS "./obj_equalizer_$lanes/equalizer_tb" +case=cases/eq_short \
            +holds=50 +stall_reads=40
        check "equalizer_${lanes}_stall_reads_no_holds" PASS "./obj_equalizer_$lanes/equalizer_tb" \
            +case=cases/eq_short +holds=0 +stall_reads=100
    done
}

if [ "$SUITE" = capture ]; then
    capture_runs
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# lint
for lanes in 4 2; do
    echo "equalizer: lint at $lanes lanes"
    if verilator --lint-only -Wall --top-module equalizer -GLANES="$lanes" "$HERE/lint.vlt" $UNIT $WRAPPERS $MODELS \
        > "lint_$lanes.log" 2>&1; then
        count ok "verilator lint at $lanes lanes"
    else
        count bad "verilator lint at $lanes lanes, see $BUILD/lint_$lanes.log"
    fi
done
cat > stubs.sv <<'EOF'
(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
    input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1,
    input [7:0] addr1, output [31:0] dout1);
endmodule
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule
EOF
SOURCES=$(echo $UNIT $WRAPPERS stubs.sv)
if yosys -q -l yosys_check.log -p "read_slang --top equalizer $SOURCES; hierarchy -check -top equalizer; proc; check -assert" > /dev/null 2>&1; then
    count ok "yosys read_slang check"
else
    count bad "yosys read_slang check, see $BUILD/yosys_check.log"
fi

# cases from the reference model
echo "equalizer: generating cases"
for lanes in 4 2; do
    for seed in 1 2 3; do
        python3 "$HERE/golden.py" rls "cases/rls_${lanes}_$seed" --blocks 400 --seed "$seed" --lanes "$lanes"
    done
done
for seed in 11 12 13; do
    python3 "$HERE/golden.py" equalizer "cases/eq_$seed" --blocks 1000 --seed "$seed"
done
python3 "$HERE/golden.py" equalizer cases/tone --blocks 600 --seed 21 --mode tone
python3 "$HERE/golden.py" equalizer cases/zeros --blocks 200 --seed 22 --mode zeros
python3 "$HERE/golden.py" equalizer cases/eq_short --blocks 60 --seed 23

# copies with one wrong word, which the benches must reject
for name in rls_4_wrong rls_2_wrong eq_wrong_y eq_wrong_readback eq_wrong_state; do
    rm -rf "cases/$name"
done
cp -r cases/rls_4_1 cases/rls_4_wrong
cp -r cases/rls_2_1 cases/rls_2_wrong
cp -r cases/eq_short cases/eq_wrong_y
cp -r cases/eq_short cases/eq_wrong_readback
cp -r cases/eq_short cases/eq_wrong_state
python3 - <<'EOF'
def flip(path, pick):
    lines = open(path).read().rstrip("\n").split("\n")
    index = pick(lines)
    words = lines[index].split()
    column = len(words) - 1
    words[column] = f"{int(words[column], 16) ^ 1:0{len(words[column])}x}"
    lines[index] = " ".join(words)
    open(path, "w").write("\n".join(lines) + "\n")

for lanes in (4, 2):
    flip(f"cases/rls_{lanes}_wrong/updates.hex",
         lambda lines: next(i for i, l in enumerate(lines) if i > 500 and l.split()[10] == "1"))
flip("cases/eq_wrong_y/y.hex", lambda lines: 150)
flip("cases/eq_wrong_readback/readback.hex", lambda lines: next(i for i, l in enumerate(lines) if i > 10 and l.split()[0] != "00000000"))
flip("cases/eq_wrong_state/state.hex", lambda lines: 20)
EOF

# benches, the RLS engine and the equalizer at both lane counts
echo "equalizer: building testbenches"
verilator $BUILD_FLAGS -Mdir obj_reciprocal --top-module reciprocal_tb -o reciprocal_tb \
    "$HERE/reciprocal_tb.sv" "$ROOT/rtl/reciprocal.sv" > build_reciprocal.log 2>&1
for lanes in 4 2; do
    verilator $BUILD_FLAGS -Mdir "obj_rls_$lanes" --top-module rls_engine_tb -GLANES="$lanes" -o rls_engine_tb \
        "$HERE/lint.vlt" "$HERE/rls_engine_tb.sv" $UNIT $WRAPPERS $MODELS > "build_rls_$lanes.log" 2>&1
    verilator $BUILD_FLAGS -Mdir "obj_equalizer_$lanes" --top-module equalizer_tb -GLANES="$lanes" -o equalizer_tb \
        "$HERE/lint.vlt" "$HERE/equalizer_tb.sv" $UNIT $WRAPPERS $MODELS > "build_equalizer_$lanes.log" 2>&1
done

# Mutants of the reservation table: a multiplier conflict at separation 21,
# a latency limit below the table's 31 cycles, two RLS write-backs in a row,
# and at two lanes the first covariance read of the four-lane schedule.
mutant() {
    local name=$1 pattern=$2 replacement=$3 bench=$4 lanes=$5
    mkdir -p "mutants/$name"
    sed "s/$pattern/$replacement/" "$ROOT/rtl/rls_engine.sv" > "mutants/$name/rls_engine.sv"
    if cmp -s "$ROOT/rtl/rls_engine.sv" "mutants/$name/rls_engine.sv"; then
        echo "equalizer: mutant $name changed nothing"
        exit 1
    fi
    local unit=${UNIT/$ROOT\/rtl\/rls_engine.sv/mutants\/$name\/rls_engine.sv}
    verilator $BUILD_FLAGS -Mdir "obj_$name" --top-module "${bench}_tb" -GLANES="$lanes" -o "${bench}_tb" \
        "$HERE/lint.vlt" "$HERE/${bench}_tb.sv" $unit $WRAPPERS $MODELS > "build_$name.log" 2>&1
}
mutant multiplier_conflict "MUL_W1        = 28" "MUL_W1        = 27" rls_engine 4
mutant latency_limit "UPDATE_CYCLES = 36" "UPDATE_CYCLES = 30" rls_engine 4
mutant latency_limit_2 "UPDATE_CYCLES = 36" "UPDATE_CYCLES = 30" rls_engine 2
mutant write_back_pair "WRITE_W1      = 30" "WRITE_W1      = 26" equalizer 4
mutant write_back_pair_2 "WRITE_W1      = 30" "WRITE_W1      = 26" equalizer 2
mutant first_read_2 "(LANES == 4) ? 9 : 15" "(LANES == 4) ? 9 : 9" equalizer 2

echo "equalizer: running"
check reciprocal PASS ./obj_reciprocal/reciprocal_tb +count=50000
check reciprocal_wrong FAIL ./obj_reciprocal/reciprocal_tb +count=100 +wrong=268435456
for lanes in 4 2; do
    for seed in 1 2 3; do
        check "rls_${lanes}_$seed" PASS "./obj_rls_$lanes/rls_engine_tb" +case="cases/rls_${lanes}_$seed"
    done
    check "rls_${lanes}_wrong" FAIL "./obj_rls_$lanes/rls_engine_tb" +case="cases/rls_${lanes}_wrong"
    for seed in 11 12 13; do
        check "equalizer_${lanes}_$seed" PASS "./obj_equalizer_$lanes/equalizer_tb" +case="cases/eq_$seed" +holds=50
    done
    check "equalizer_${lanes}_no_holds" PASS "./obj_equalizer_$lanes/equalizer_tb" +case=cases/eq_11 +holds=0
    check "equalizer_${lanes}_tone" PASS "./obj_equalizer_$lanes/equalizer_tb" +case=cases/tone +holds=30
    check "equalizer_${lanes}_zeros" PASS "./obj_equalizer_$lanes/equalizer_tb" +case=cases/zeros +holds=30
    check "equalizer_${lanes}_wrong_y" FAIL "./obj_equalizer_$lanes/equalizer_tb" +case=cases/eq_wrong_y
    check "equalizer_${lanes}_wrong_readback" FAIL "./obj_equalizer_$lanes/equalizer_tb" +case=cases/eq_wrong_readback
    check "equalizer_${lanes}_wrong_state" FAIL "./obj_equalizer_$lanes/equalizer_tb" +case=cases/eq_wrong_state
done
check mutant_multiplier_conflict "two updates on the multiplier" \
    ./obj_multiplier_conflict/rls_engine_tb +case=cases/rls_4_1
check mutant_latency_limit "write-back 31 cycles after the covariance read" \
    ./obj_latency_limit/rls_engine_tb +case=cases/rls_4_1
check mutant_latency_limit_2 "write-back 31 cycles after the covariance read" \
    ./obj_latency_limit_2/rls_engine_tb +case=cases/rls_2_1
check mutant_write_back_pair "late history write meets an RLS write-back" \
    ./obj_write_back_pair/equalizer_tb +case=cases/eq_short
check mutant_write_back_pair_2 "late history write meets an RLS write-back" \
    ./obj_write_back_pair_2/equalizer_tb +case=cases/eq_short
check mutant_first_read_2 "update reads u2 of slot 0 before the equalizer writes it" ./obj_first_read_2/equalizer_tb +case=cases/eq_short
capture_runs

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
