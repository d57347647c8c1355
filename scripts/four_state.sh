#!/usr/bin/env bash
# =============================================================================
# four_state.sh    Four-state reset simulation in Icarus
# =============================================================================
#
# scripts/four_state.sh WORK
# scripts/four_state.sh --bad SED_SCRIPT SIGNAL WORK
#
# With --bad the run is made on an RTL copy edited by SED_SCRIPT and must
# fail on SIGNAL: unknown where a reset was taken away, or known where the
# bench expects it unknown (the hole report's path field before the first
# report).

set -uo pipefail
cd "$(dirname "$0")/.."

bad_script=""
bad_signal=""
if [ "${1:-}" = "--bad" ]; then
    bad_script=${2:?sed script}
    bad_signal=${3:?signal expected to be unknown}
    shift 3
fi
work=${1:?work folder}

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "four_state: iverilog or vvp not found" >&2
    exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# RTL files in design order
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#rtl[@]}" -eq 0 ]; then
    echo "four_state: no RTL files in design.json" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Bad input: a copy of the RTL with one reset removed
# ----------------------------------------------------------------------------

if [ -n "$bad_script" ]; then
    mkdir -p "$work/rtl"
    cp "${rtl[@]}" "$work/rtl/"
    changed=0
    for file in "${rtl[@]}"; do
        copy="$work/rtl/$(basename "$file")"
        sed -f "$bad_script" "$file" > "$copy"
        if ! cmp -s "$file" "$copy"; then
            changed=$((changed + 1))
            diff "$file" "$copy" | sed "s|^|four_state: $file: |"
        fi
    done
    if [ "$changed" -ne 1 ]; then
        echo "four_state: $bad_script changed $changed files, expected 1" >&2
        exit 1
    fi
    rtl=("${rtl[@]/#rtl\//$work/rtl/}")
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# Icarus cannot take a bit of a packed structure's member at a loop index
# (the window unit's W3 select), so Yosys elaborates the RTL first and writes
# it as plain Verilog with its hierarchy and processes. The macro's own model
# stays as written, and no register is given a start value.
if ! yosys -q -l "$work/elaborate.log" -p "read_slang --top purchase_rrt --keep-hierarchy \
        --ignore-assertions --no-implicit-memories ${rtl[*]} sim/fakeregfile_128x64.sv; \
        blackbox fakeregfile_128x64; hierarchy -top purchase_rrt; proc; bwmuxmap; bmuxmap; demuxmap; setattr -unset init; \
        opt_clean; write_verilog -noattr $work/purchase_rrt.v" > /dev/null 2>&1; then
    tail -20 "$work/elaborate.log" >&2
    echo "four_state: elaboration failed, see $work/elaborate.log" >&2
    exit 1
fi

# Icarus warns that always_comb blocks with constant part selects are
# sensitive to the whole vector; the results are the same.
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
        sim/fakeregfile_128x64.sv "$work/purchase_rrt.v" tests/four_state_tb.sv > "$work/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/compile.log" | head -20 >&2
    echo "four_state: compile failed, see $work/compile.log" >&2
    exit 1
fi

vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
grep -E "^(ready rose|[0-9]+ |FOUR-STATE)" "$work/run.log"

passed=0
if [ "$status" -eq 0 ] && [ "$(grep -v '\$finish called' "$work/run.log" | tail -1)" = "FOUR-STATE PASS" ]; then
    passed=1
fi

if [ -z "$bad_script" ]; then
    if [ "$passed" -ne 1 ]; then
        echo "four_state: no FOUR-STATE PASS line, see $work/run.log" >&2
        exit 1
    fi
    exit 0
fi

if [ "$passed" -eq 1 ]; then
    echo "four_state: accepted the RTL copy made by $bad_script ($bad_signal)" >&2
    exit 1
fi
if ! grep "^FOUR-STATE FAIL" "$work/run.log" | grep -qF ": $bad_signal is"; then
    echo "four_state: the RTL copy failed for another reason, see $work/run.log" >&2
    exit 1
fi
echo "four_state: the RTL copy made by $bad_script failed on $bad_signal as expected"
