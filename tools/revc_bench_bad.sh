#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 2 ]]; then
    echo "usage: $0 REVC_DESIGN_JSON WORK_FOLDER" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd -P)
design=$(realpath "$1")
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# SOURCES
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
source_of() {
    local name
    for name in "${sources[@]}"; do
        if [[ "$(basename "$name")" == "$1" ]]; then
            echo "$name"
            return
        fi
    done
    echo "REVC BENCH BAD FAIL: $1 is not among the sources of $design" >&2
    exit 1
}

# Each copy changes one file of the Rev C RTL. A copy that the edit leaves unchanged stops the script.
edited() {
    if cmp -s "$1" "$2"; then
        echo "REVC BENCH BAD FAIL: the edit for $3 did not apply to $1"
        exit 1
    fi
}

make_copy() {
    local copy=$1
    local folder=$work/$copy
    local margin
    local lane
    mkdir -p "$folder"
    margin=$(source_of ffe_stored_margin.sv)
    case "$copy" in
        rev_c)
            ;;
        eighth_lane_*)
            lane=${copy#eighth_lane_}
            sed -e 's/^module ffe_stored_margin (/module ffe_stored_eighth (/' -e "s/11'(mantissa >> 2)/11'(mantissa >> 3)/" \
                "$margin" > "$folder/ffe_stored_eighth.sv"
            sed -e 's/^module ffe_stored_margin (/module ffe_stored_eighth (/' "$margin" > "$folder/renamed.sv"
            edited "$folder/renamed.sv" "$folder/ffe_stored_eighth.sv" "$copy"
            rm "$folder/renamed.sv"
            python3 - "$(source_of ffe_select_l0.sv)" "$folder/ffe_select_l0.sv" "$lane" <<'EOF'
import sys
text = open(sys.argv[1]).read()
lane = sys.argv[3]
# The four-lane generate block comes first; its lines have this indent, the two-lane block's more.
text = text.replace(
    "      read_hold <= {margined, read_data[13:0]};\n",
    "      read_hold <= {(p == %s) ? margined_eighth : margined, read_data[13:0]};\n" % lane, 1)
text = text.replace(
    "    always_ff @(posedge lane_clk[p]) begin\n",
    "    logic [13:0] margined_eighth;\n"
    "    ffe_stored_eighth u_eighth (.code(read_data[27:14]), .margined(margined_eighth));\n\n"
    "    always_ff @(posedge lane_clk[p]) begin\n", 1)
open(sys.argv[2], "w").write(text)
EOF
            edited "$(source_of ffe_select_l0.sv)" "$folder/ffe_select_l0.sv" "$copy"
            ;;
        eighth_select_l12)
            sed -e 's/^module ffe_stored_margin (/module ffe_stored_eighth (/' -e "s/11'(mantissa >> 2)/11'(mantissa >> 3)/" \
                "$margin" > "$folder/ffe_stored_eighth.sv"
            sed -e 's/^  ffe_stored_margin u_margin (/  ffe_stored_eighth u_margin (/' "$(source_of ffe_l12_vote.sv)" \
                > "$folder/ffe_l12_vote.sv"
            edited "$(source_of ffe_l12_vote.sv)" "$folder/ffe_l12_vote.sv" "$copy"
            ;;
        ident_bit_1)
            sed -e "s/IDENT_VALUE = 8'hF3;/IDENT_VALUE = 8'hF1;/" "$(source_of ffe_ring_node.sv)" > "$folder/ffe_ring_node.sv"
            edited "$(source_of ffe_ring_node.sv)" "$folder/ffe_ring_node.sv" "$copy"
            ;;
    esac

    {
        for file in "${sources[@]}"; do
            if [[ -f "$folder/$(basename "$file")" ]]; then
                echo "$folder/$(basename "$file")"
            else
                echo "$root/$file"
            fi
        done
        [[ -f "$folder/ffe_stored_eighth.sv" ]] && echo "$folder/ffe_stored_eighth.sv"
        echo "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
        echo "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
        echo "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
        for file in "${bench[@]}"; do echo "$root/$file"; done
    } > "$folder/files.f"
}

# RUNS
# A copy counts as caught when a run ends on one of the bench's own failures. A run that does not build
# or ends with neither verdict counts for nothing, and the unchanged copy must pass every run.
run_copy() {
    local copy=$1
    local folder=$work/$copy
    local failing=()
    local index
    local log
    for index in "${!runs[@]}"; do
        read -r -a plusargs <<< "${runs[$index]}"
        log=$folder/run_$index.log
        timeout 300 poppy sim -f "$folder/files.f" --top mitre_ffe_tb --timescale 1ns/1ps --build-threads 4 \
            "${plusargs[@]}" +period_ns=13.333 > "$log" 2>&1 || true
        if [[ "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
            continue
        elif grep -q 'BENCH FAIL' "$log"; then
            failing+=("${runs[$index]#+test=}")
            grep -m 1 'BENCH FAIL at' "$log" > "$folder/first_failure_$index.txt" || true
        else
            echo "REVC BENCH BAD FAIL: $copy, ${runs[$index]} ended without a verdict ($log)"
            return 1
        fi
    done
    if [[ "$copy" == rev_c ]]; then
        if [[ ${#failing[@]} -ne 0 ]]; then
            echo "REVC BENCH BAD FAIL: the unchanged Rev C copy fails ${failing[*]}"
            return 1
        fi
        echo "REVC BENCH BAD rev_c: passes all ${#runs[@]} runs"
        return 0
    fi
    if [[ ${#failing[@]} -eq 0 ]]; then
        echo "REVC BENCH BAD FAIL: $copy passes all ${#runs[@]} runs"
        return 1
    fi
    echo "REVC BENCH BAD $copy: fails ${#failing[@]} of ${#runs[@]} runs (${failing[*]})"
    sed -e 's/^/    /' "$(ls "$folder"/first_failure_*.txt | head -n 1)"
    return 0
}

status=0
for copy in rev_c eighth_lane_0 eighth_lane_1 eighth_lane_2 eighth_lane_3 eighth_select_l12 ident_bit_1; do
    make_copy "$copy"
    run_copy "$copy" || status=1
done
if [[ $status -ne 0 ]]; then
    exit 1
fi
echo "REVC BENCH BAD PASS: the Rev C bench fails every broken copy and passes the unchanged one"
