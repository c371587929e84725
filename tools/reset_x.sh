#!/usr/bin/env bash
set -euo pipefail

drop_reset=0
if [[ "${1:-}" == "--drop-reset" ]]; then
    drop_reset=1
    shift
fi
if [[ $# -lt 1 || $# -gt 2 ]]; then
    echo "usage: $0 [--drop-reset] FILE_LIST [NETLIST]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd -P)
file_list=$(realpath "$1")
netlist=${2:+$(realpath "$2")}
threads=${DFT_THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=$root/tb/models

work=$(realpath -m "${DFT_WORK:-$root/build/dft}")/reset_x
[[ $drop_reset -eq 1 ]] && work=$work/drop_reset
rm -rf "$work"
mkdir -p "$work"
cd "$work"
start=$SECONDS

# RTL
sources=()
while read -r line; do
    [[ -z "$line" || "$line" == \#* ]] && continue
    sources+=("$root/$line")
done < "$file_list"

# The output register's reset taken out of a copy, to see the check fail
if [[ $drop_reset -eq 1 ]]; then
    for i in "${!sources[@]}"; do
        if [[ "$(basename "${sources[$i]}")" == ffe_collapse_output.sv ]]; then
            sed "0,/out_valid <= 1'b0;/{/out_valid <= 1'b0;/d}" "${sources[$i]}" > ffe_collapse_output.sv
            sources[$i]=$work/ffe_collapse_output.sv
            echo "RESET_X out_valid loses its reset in $work/ffe_collapse_output.sv"
        fi
    done
fi

printf '%s\n' "${sources[@]}" "$models/sky130_fd_sc_hd__sdlclkp_4.v" \
    "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$root/tests/reset_x/reset_x_tb.sv" > rtl.f

# NETLIST
# Kit cell models, flops switching one unit after their clock.
if [[ -n "$netlist" ]]; then
    printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=#1 "--timescale 1ns/1ps" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
        "$netlist" "$root/tests/reset_x/reset_x_tb.sv" > netlist.f
fi

# RUNS
failed=0
for design in rtl netlist; do
    [[ -f $design.f ]] || continue
    status=0
    poppy sim -f $design.f --top reset_x_tb --seed 1 --threads "$threads" > $design.log 2>&1 || status=$?
    { grep 'RESET_X' $design.log; grep '^ERROR' $design.log | grep -v 'RESET_X' | head -4; } | sed "s/^/$design: /" || true
    if [[ $status -ne 0 ]] || ! grep -q '^RESET_X PASS$' $design.log; then
        echo "RESET_X $design failed (simulator exit $status)"
        failed=1
    fi
done
echo "RESET_X done after $((SECONDS - start)) s ($work)"
if [[ $failed -ne 0 ]]; then
    echo "RESET_X FAIL"
    exit 1
fi
