#!/usr/bin/env bash
set -euo pipefail

break_chain=0
if [[ "${1:-}" == "--break-chain" ]]; then
    break_chain=1
    shift
fi
if [[ $# -ne 2 ]]; then
    echo "usage: $0 [--break-chain] DATABASE CHAIN_REPORT" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd -P)
database=$(realpath "$1")
chain_report=$(realpath "$2")
threads=${DFT_THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

work=$(realpath -m "${DFT_WORK:-$root/build/dft}")/scan_shift
[[ $break_chain -eq 1 ]] && work=$work/break_chain
rm -rf "$work"
mkdir -p "$work"
cd "$work"
start=$SECONDS

# NETLIST
cat > netlist.tcl <<EOF
read_db $database
write_verilog mitre_ffe.v
EOF
laypnr -exit netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; echo "SCAN SHIFT FAIL: no netlist"; exit 1; }

# CHAIN LENGTHS
# Every line of the stitching report must read "chain K length N domains D", for chains 0 to 7, and
# the lengths must add up to the scan flops of the netlist.
plusargs=()
total=0
expected=0
while read -r line; do
    if [[ ! "$line" =~ ^chain\ ([0-9]+)\ length\ ([0-9]+)\ domains\ [0-9]+$ ]]; then
        echo "SCAN SHIFT FAIL: unread line in $chain_report: $line"
        exit 1
    fi
    if [[ ${BASH_REMATCH[1]} -ne $expected ]]; then
        echo "SCAN SHIFT FAIL: chain ${BASH_REMATCH[1]} where chain $expected was expected"
        exit 1
    fi
    plusargs+=("+length${BASH_REMATCH[1]}=${BASH_REMATCH[2]}")
    total=$((total + BASH_REMATCH[2]))
    expected=$((expected + 1))
done < "$chain_report"
if [[ $expected -ne 8 ]]; then
    echo "SCAN SHIFT FAIL: $expected chains in $chain_report, 8 expected"
    exit 1
fi
scan_flops=$(grep -c '\.SCD(' mitre_ffe.v || true)
if [[ $scan_flops -ne $total ]]; then
    echo "SCAN SHIFT FAIL: the chains hold $total flops, the netlist $scan_flops scan flops"
    exit 1
fi

# One scan input in the middle of the netlist tied low in the copy, to see the check fail
if [[ $break_chain -eq 1 ]]; then
    line=$(grep -n '\.SCD(' mitre_ffe.v | sed -n "$((scan_flops / 2))p" | cut -d: -f1)
    sed -i "${line}s/\.SCD([^)]*)/.SCD(1'b0)/" mitre_ffe.v
    echo "SCAN tied the scan input on line $line of the netlist low"
fi

# SHIFT
# Kit cell models in four states. Flops switch one unit after their clock and every other cell at
# once, so clock buffers and gates add no skew and no flop sees its neighbour's new value early.
cat > files.f <<EOF
-DFUNCTIONAL
-DUNIT_DELAY=#1
--timescale 1ns/1ps
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
mitre_ffe.v
$root/tests/scan_shift/scan_shift_tb.sv
EOF
status=0
poppy sim -f files.f --top scan_shift_tb --seed 1 --threads "$threads" "${plusargs[@]}" > sim.log 2>&1 || status=$?
grep '^SCAN\|ERROR' sim.log || true
echo "SCAN simulator exit $status after $((SECONDS - start)) s ($work)"
if [[ $status -ne 0 ]] || ! grep -q '^SCAN SHIFT PASS$' sim.log; then
    echo "SCAN SHIFT FAIL"
    exit 1
fi
