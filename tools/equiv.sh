#!/usr/bin/env bash
set -euo pipefail

invert_gate=0
if [[ "${1:-}" == "--invert-gate" ]]; then
    invert_gate=1
    shift
fi
if [[ $# -ne 2 ]]; then
    echo "usage: $0 [--invert-gate] DATABASE FILE_LIST" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd -P)
database=$(realpath "$1")
file_list=$(realpath "$2")
threads=${DFT_THREADS:-4}
kit=$PDK_ROOT/sky130A/libs.ref
libraries=(
    "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
)

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real build folder with the reference and netlist one folder below.
work=$(realpath -m "$root/build/dft")/equiv
[[ $invert_gate -eq 1 ]] && work=$work/invert_gate
rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/out"
cd "$work"
start=$SECONDS

# REFERENCE
sources=()
while read -r line; do
    [[ -z "$line" || "$line" == \#* ]] && continue
    sources+=("$root/$line")
done < "$file_list"
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top mitre_ffe "${library_options[@]}" --remove-port scan_out \
    --findings ref/findings.txt --threads "$threads" -o ref/ref.v "${sources[@]}" > ref.log 2>&1 \
    || { tail -20 ref.log; echo "EQUIV FAIL: the reference was not written"; exit 1; }
if grep -q '^stop' ref/findings.txt; then
    grep '^stop' ref/findings.txt
    echo "EQUIV FAIL: the reference was not written"
    exit 1
fi

# NETLIST
# The placed database is written out with the scan outputs taken off, as the RTL ties them low.
cat > netlist.tcl <<EOF
read_db $database
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
        \$bterm disconnect
        odb::dbBTerm_destroy \$bterm
    }
}
write_verilog net/net.v
EOF
laypnr -exit netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; echo "EQUIV FAIL: no netlist"; exit 1; }

# A NAND turned into an AND in the copy, to see the check fail
if [[ $invert_gate -eq 1 ]]; then
    python3 - <<'EOF'
import re
text = open('net/net.v').read()
found = re.search(r' sky130_fd_sc_hd__nand2_1 (\S+) \(([^;]*);', text)
cell = found.group(0).replace('sky130_fd_sc_hd__nand2_1', 'sky130_fd_sc_hd__and2_1').replace('.Y(', '.X(')
open('net/net.v', 'w').write(text[:found.start()] + cell + text[found.end():])
print(f"EQUIV inverted gate {found.group(1)}")
EOF
fi

# JOB
# Both clocks are listed. With two clocks the pulse rule is off, and scan is held in functional mode.
# The reference reads the final FIFO past its twelve entries, which gives x there (its findings list
# it), so an x of the reference may take any value.
{
    echo "input_paths:"
    echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
    echo "  - ['net/net.v', 'ref/ref.v.boxes']"
    echo "verilog_design1_top: mitre_ffe"
    echo "verilog_design2_top: mitre_ffe"
    echo "liberty_files: [$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "report_json: out/report.json"
    echo "log_file: out/eqcheck.log"
    echo "threads: $threads"
    echo "budget_wall_s: 600"
} > job.yaml

# PROOF
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|diagnosis' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-600
echo "EQUIV eqcheck exit $status after $((SECONDS - start)) s ($work)"
if [[ $status -ne 0 ]]; then
    echo "EQUIV FAIL"
    exit "$status"
fi
echo "EQUIV PASS"
