#!/usr/bin/env bash
# Filter bank unit tests
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/banks}
HERE=$ROOT/tb/unit/banks
JOBS=${JOBS:-4}
mkdir -p "$BUILD"
cd "$BUILD"

# generate cases from the reference model
echo "banks: generating cases"
for seed in 1 2 3; do
    python3 "$HERE/golden.py" analysis "cases/analysis_$seed" --frames 160 --seed "$seed"
    python3 "$HERE/golden.py" synthesis "cases/synthesis_$seed" --frames 160 --seed "$((seed + 10))"
done
python3 "$HERE/golden.py" analysis cases/analysis_short --frames 40 --seed 9
python3 "$HERE/golden.py" synthesis cases/synthesis_short --frames 48 --seed 19

# copy one case with a single wrong word, which the benches must reject
rm -rf cases/analysis_wrong cases/synthesis_wrong
cp -r cases/analysis_1 cases/analysis_wrong
cp -r cases/synthesis_1 cases/synthesis_wrong
python3 - <<'EOF'
for path, line in (("cases/analysis_wrong/branches.hex", 700), ("cases/synthesis_wrong/outputs.hex", 500)):
    lines = open(path).read().split("\n")
    width = len(lines[line])
    lines[line] = f"{int(lines[line], 16) ^ 1:0{width}x}"
    open(path, "w").write("\n".join(lines))
EOF

# build both benches, with the shifts that the model uses
RTL="$ROOT/rtl/sram_256x32.sv $ROOT/rtl/clock_gate.sv $ROOT/rtl/coefficient_store.sv
     $ROOT/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $ROOT/tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
SHIFT_ANALYSIS=$(cat cases/analysis_1/shift.txt)
SHIFT_SYNTHESIS=$(cat cases/synthesis_1/shift.txt)
for lanes in 4 2; do
    echo "banks: building testbenches at $lanes lanes (SHIFT_ANALYSIS $SHIFT_ANALYSIS, SHIFT_SYNTHESIS $SHIFT_SYNTHESIS)"
    verilator --binary --timing -j "$JOBS" --x-initial unique --x-assign unique -Mdir "obj_analysis_$lanes" \
        --top-module analysis_bench -GLANES="$lanes" -GSHIFT_ANALYSIS="$SHIFT_ANALYSIS" "$HERE/lint.vlt" \
        "$HERE/analysis_bench.sv" "$ROOT/rtl/analysis_bank.sv" $RTL > "build_analysis_$lanes.log" 2>&1
    verilator --binary --timing -j "$JOBS" --x-initial unique --x-assign unique -Mdir "obj_synthesis_$lanes" \
        --top-module synthesis_bench -GLANES="$lanes" -GSHIFT_SYNTHESIS="$SHIFT_SYNTHESIS" "$HERE/lint.vlt" \
        "$HERE/synthesis_bench.sv" "$ROOT/rtl/synthesis_bank.sv" $RTL > "build_synthesis_$lanes.log" 2>&1
done

passed=0
failed=0

# run one bench and compare its verdict with the expected one
check() {
    local name=$1 want=$2
    shift 2
    local log="$name.log"
    "$@" +verilator+rand+reset+2 > "$log" 2>&1 || true
    local verdict=FAIL
    if grep -q "^PASS" "$log"; then
        verdict=PASS
    fi
    if [ "$verdict" = "$want" ]; then
        passed=$((passed + 1))
        echo "banks: $name ok ($(grep -E '^(PASS|FAIL)' "$log" | tail -1))"
    else
        failed=$((failed + 1))
        echo "banks: $name FAILED, see $BUILD/$log"
        grep -E "FAIL|Error" "$log" | head -5 || true
    fi
}

for lanes in 4 2; do
    for seed in 1 2 3; do
        check "analysis_${lanes}_$seed" PASS "./obj_analysis_$lanes/Vanalysis_bench" +case="cases/analysis_$seed" \
            +frames=160 +first=cases/analysis_short +first_frames=40 +seed="$seed"
        check "synthesis_${lanes}_$seed" PASS "./obj_synthesis_$lanes/Vsynthesis_bench" +case="cases/synthesis_$seed" \
            +frames=160 +first=cases/synthesis_short +first_frames=48 +seed="$seed"
    done
    check "analysis_${lanes}_wrong" FAIL "./obj_analysis_$lanes/Vanalysis_bench" +case=cases/analysis_wrong \
        +frames=160 +seed=1
    check "synthesis_${lanes}_wrong" FAIL "./obj_synthesis_$lanes/Vsynthesis_bench" +case=cases/synthesis_wrong \
        +frames=160 +seed=1
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
