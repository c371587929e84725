#!/usr/bin/env bash
set -euo pipefail

drop_pair_delay=0
if [[ "${1:-}" == "--drop-pair-delay" ]]; then
    drop_pair_delay=1
    shift
fi
if [[ $# -ne 0 ]]; then
    echo "usage: $0 [--drop-pair-delay]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd -P)
models=$root/tb/models

work=$(realpath -m "$root/build/two_lanes")/bench
[[ $drop_pair_delay -eq 1 ]] && work=$work/drop_pair_delay
rm -rf "$work"
mkdir -p "$work"

# SOURCES
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")

# The first slot of a right-edge pair enters the stored-entry pipeline with the others in a copy,
# which puts that write-back seven cycles after the window's last read.
if [[ $drop_pair_delay -eq 1 ]]; then
    sed -e 's/^\(\s*assign stage_issue = \).*issued_pair\[2\]);$/\1issued[1];/' \
        -e 's/^\(\s*assign stage_issue_slot = \)issued_pair\[2\] ? issued_slot\[2\] : /\1/' \
        "$root/rtl/ffe_select_l0.sv" > "$work/ffe_select_l0.sv"
    if cmp -s "$root/rtl/ffe_select_l0.sv" "$work/ffe_select_l0.sv"; then
        echo "TWO LANES FAIL: the pair delay was not found in rtl/ffe_select_l0.sv"
        exit 1
    fi
    echo "TWO LANES the pair delay is taken out in $work/ffe_select_l0.sv"
fi

{
    for file in "${sources[@]}"; do
        if [[ $drop_pair_delay -eq 1 && "$file" == rtl/ffe_select_l0.sv ]]; then
            echo "$work/ffe_select_l0.sv"
        else
            echo "$root/$file"
        fi
    done
    echo "$models/sky130_fd_sc_hd__sdlclkp_4.v"
    echo "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    echo "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    for file in "${bench[@]}"; do echo "$root/$file"; done
    echo "$root/tests/two_lanes/mitre_ffe_tb_two_lanes.sv"
} > "$work/files.f"

# RUNS
# The bench checks the four-lane rate in the workload run and at the end of the stalls run, so those
# runs fail on those two limits alone and their figures are reported. Every other run must pass.
cd "$root"
failed=0
figures=""
for index in "${!runs[@]}"; do
    read -r -a plusargs <<< "${runs[$index]}"
    log=$work/run_$index.log
    status=0
    timeout 300 poppy sim -f "$work/files.f" --top mitre_ffe_tb_two_lanes "${plusargs[@]}" +period_ns=13.333 \
        > "$log" 2>&1 || status=$?
    if [[ "${runs[$index]}" == "+test=workload" ]]; then
        interval=$(sed -n 's/^FIGURE tile_interval_cycles \([0-9]*\)$/\1/p' "$log")
        overhead=$(sed -n 's/^FIGURE stack_overhead_cycles \([0-9]*\)$/\1/p' "$log")
        other=$(grep 'BENCH FAIL at' "$log" | grep -v -E 'tile interval [0-9]+ cycles, limit 384$|stack overhead [0-9]+ cycles, limit 512$' || true)
        if [[ -z "$interval" || -z "$overhead" || -n "$other" ]] || grep -q -i 'assert' "$log"; then
            echo "TWO LANES FAIL: ${runs[$index]} ($log)"
            failed=1
        else
            figures="tile_interval_cycles $interval stack_overhead_cycles $overhead"
            echo "TWO LANES ${runs[$index]}: FIGURE $figures"
        fi
    elif [[ "${runs[$index]}" == "+test=stalls "* ]]; then
        stalls=$(sed -n 's/^BENCH stalls: tile interval \([0-9]*\), stack overhead \([0-9]*\) cycles .*/\1 \2/p' "$log")
        other=$(grep 'BENCH FAIL at' "$log" | grep -v -E 'tile interval [0-9]+ cycles after a sink stall, limit 384$|stack overhead [0-9]+ cycles after a sink stall, limit 512$' || true)
        if [[ -z "$stalls" || -n "$other" ]] || grep -q -i 'assert' "$log" \
            || ! tail -n 1 "$log" | grep -q -E '^BENCH (PASS|FAIL: [0-9]+ errors)$'; then
            echo "TWO LANES FAIL: ${runs[$index]} ($log)"
            failed=1
        else
            read -r stall_interval stall_overhead <<< "$stalls"
            echo "TWO LANES ${runs[$index]}: after the sink stall FIGURE tile_interval_cycles $stall_interval stack_overhead_cycles $stall_overhead"
        fi
    elif [[ $status -eq 0 && "$(tail -n 1 "$log")" == "BENCH PASS" ]]; then
        echo "TWO LANES ${runs[$index]}: BENCH PASS"
    else
        echo "TWO LANES FAIL: ${runs[$index]} ($log)"
        grep -m 3 -E 'BENCH FAIL|[Aa]ssert|error' "$log" || true
        failed=1
    fi
done

if [[ $failed -ne 0 ]]; then
    exit 1
fi
echo "TWO LANES PASS: $(( ${#runs[@]} - 2 )) runs pass, workload $figures, after the sink stall tile_interval_cycles $stall_interval stack_overhead_cycles $stall_overhead"
