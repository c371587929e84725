#!/usr/bin/env bash
set -euo pipefail

reference=rev_c
by_unit=0
while [[ "${1:-}" == --* ]]; do
    case $1 in
        --rev-b-reference) reference=rev_b ;;
        --units) by_unit=1 ;;
        *) echo "usage: $0 [--rev-b-reference] [--units] [REV_C_FILE_LIST [REV_B_NETLIST]]" >&2; exit 2 ;;
    esac
    shift
done
if [[ $# -gt 2 ]]; then
    echo "usage: $0 [--rev-b-reference] [--units] [REV_C_FILE_LIST [REV_B_NETLIST]]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd -P)
fail() {
    echo "CO3 DIFF FAIL: $*"
    exit 1
}
rev_c_list=$(realpath -m "${1:-$root/build/revc/synth/files.f}")
netlist=$(realpath -m "${2:-$root/build/revb/synth/mitre_ffe.v}")
rev_b_list=$(realpath -m "${DIFF_REV_B_LIST:-$root/build/revb/synth/files.f}")
expected=$(realpath -m "${DIFF_EXPECTED:-$root/eco/co3/changed_registers.txt}")
for file in "$rev_c_list" "$netlist" "$rev_b_list" "$expected"; do
    [[ -f "$file" ]] || fail "no file $file"
done
threads=${DIFF_THREADS:-4}
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
libraries=(
    "$cells"
    "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
)

# The reference is Rev C's RTL, or Rev B's own under --rev-b-reference, where nothing may differ and
# the comparison with the expected set must fail.
reference_list=$rev_c_list
[[ $reference == rev_b ]] && reference_list=$rev_b_list

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so each run has a
# real folder with its inputs one folder below.
work=$(realpath -m "${DIFF_WORK:-$root/build/revc/co3/diff}")/$reference
[[ $by_unit -eq 1 ]] && work=${work}_units
output_default=$root/build/revc/co3/changed_registers.txt
[[ $reference == rev_b ]] && output_default=$work/changed_registers.txt
output=$(realpath -m "${DIFF_OUT:-$output_default}")
rm -rf "$work"
mkdir -p "$work" "$(dirname "$output")"
cd "$work"
start=$SECONDS

read_list() {
    while read -r line; do
        [[ -z "$line" || "$line" == \#* ]] && continue
        if [[ "$line" == /* ]]; then echo "$line"; else echo "$root/$line"; fi
    done < "$1"
}
mapfile -t reference_sources < <(read_list "$reference_list")
mapfile -t rev_b_sources < <(read_list "$rev_b_list")
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
echo "CO3 DIFF reference $reference_list"
echo "CO3 DIFF netlist $netlist"

# WHOLE DESIGN
# Rev B's netlist against the reference, as the project's equivalence check runs it. Only a proof
# of equivalence decides every point here. A difference leaves the points behind it undecided, and
# the differences that it lists are kept to check the unit results against.
mkdir -p design/ref design/net design/out
gatesyn ref --top mitre_ffe "${library_options[@]}" --remove-port scan_out \
    --findings design/ref/findings.txt --threads "$threads" -o design/ref/ref.v "${reference_sources[@]}" \
    > design/ref.log 2>&1 || { tail -20 design/ref.log; fail "the reference of the whole design was not written"; }
if grep -q '^stop' design/ref/findings.txt; then
    grep '^stop' design/ref/findings.txt
    fail "the reference of the whole design was not written"
fi

# The scan outputs leave the netlist copy as they leave the reference: the RTL ties them low, and
# a routed netlist drives them from the chains.
python3 - "$netlist" design/net/net.v <<'EOF' || fail "the netlist's scan_out port was not found"
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r'module\s+mitre_ffe\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',')]
declaration = re.search(r'^\s*output\s+\[7:0\]\s+scan_out\s*;', text, re.M)
if 'scan_out' not in ports or declaration is None:
    sys.exit(1)
ports.remove('scan_out')
text = (text[:header.start(1)] + ', '.join(ports) + text[header.end(1):declaration.start()]
        + '\n wire [7:0] scan_out;' + text[declaration.end():])
open(sys.argv[2], 'w').write(text)
EOF

# Spare cells of a routed netlist are tied and unread. No port rests on their flops, so the proof
# leaves them without partner. The key that would let them hold any value (unread: spare) is refused
# together with golden_x: dont_care.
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
    echo "max_reported_differences: 100000"
} > design/job.yaml
design_status=0
(cd design && eqcheck --config job.yaml > eqcheck.out 2>&1) || design_status=$?
grep -E 'Verdict|diagnosis: (points|[0-9]+ points)' design/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /CO3 DIFF design: /' \
    | cut -c1-300 || true
echo "CO3 DIFF design: eqcheck exit $design_status after $((SECONDS - start)) s"
[[ $design_status -le 2 ]] || fail "eqcheck refused or could not run the whole design (exit $design_status)"
[[ -f design/out/report.json ]] || fail "eqcheck wrote no report for the whole design"

# Registers shown different, each with a counterexample
python3 - design/out/report.json design/shown.txt <<'EOF' || fail "the whole design's report was not read"
import json
import re
import sys

report = json.load(open(sys.argv[1]))
shown = set()
if report['exit_code'] != 0:
    diagnosis = report.get('diagnosis') or {}
    for point in diagnosis.get('failing', []):
        found = re.fullmatch(r'(.+?)(\$\w+)?:\w+', point['candidate'])
        if found is None:
            print(f"CO3 DIFF design: point {point['candidate']} is no register and is not checked against the units")
            continue
        if len(set(point['values'])) != 2:
            sys.exit(f"CO3 DIFF design: point {point['candidate']} has no counterexample")
        shown.add(found.group(1))
    print(f"CO3 DIFF design: {diagnosis.get('failing_found', 0)} points shown different, "
          f"{diagnosis.get('undecided', 'all')} undecided, {len(diagnosis.get('unmatched', []))} registers without partner")
open(sys.argv[2], 'w').write(''.join(name + '\n' for name in sorted(shown)))
EOF

# UNITS
# The units that hold every changed source, each compared register by register: the reference's
# unit against Rev B's unit, synthesized alone from Rev B's RTL as the design's blocks are. With
# registers paired by name every next state is one compare point, which eqcheck proves equal or
# shows different. --units compares them also when the whole design is decided.
units=(ffe_select_l0:u_select_l0 ffe_l12_vote:u_select_l12/u_vote ffe_ring_node:u_ring_node)
: > units.txt
if [[ $design_status -ne 0 || $by_unit -eq 1 ]]; then
    [[ $design_status -ne 0 ]] && echo "CO3 DIFF the whole design is not decided; unit by unit follows"

    # A changed module must be one of the units or be instantiated only inside them.
    python3 - "$root" "$reference_list" "$rev_b_list" "${units[@]}" <<'EOF' || fail "a changed source lies outside the units"
import os
import re
import sys


def sources(path):
    names = {}
    for line in open(path):
        line = line.strip()
        if line and not line.startswith('#'):
            names[os.path.basename(line)] = line
    return names


project = sys.argv[1]
reference = sources(sys.argv[2])
rev_b = sources(sys.argv[3])
units = {unit.split(':')[0] for unit in sys.argv[4:]}


def text(path):
    return open(path if path.startswith('/') else os.path.join(project, path)).read()


modules = {}
for name, path in reference.items():
    declared = re.search(r'^\s*module\s+(\w+)', text(path), re.M)
    if declared:
        modules[declared.group(1)] = path
changed = set()
for name in set(reference) | set(rev_b):
    if name not in reference or name not in rev_b or text(reference[name]) != text(rev_b[name]):
        declared = re.search(r'^\s*module\s+(\w+)', text(reference.get(name) or rev_b[name]), re.M)
        changed.add(declared.group(1) if declared else name)


def parents(module):
    pattern = re.compile(r'^\s*' + module + r'\s+(#\s*\(|\w+\s*\()', re.M)
    return {other for other, path in modules.items() if other != module and pattern.search(text(path))}


def covered(module, seen=()):
    if module in units:
        return True
    above = parents(module)
    return bool(above) and all(parent not in seen and covered(parent, seen + (module,)) for parent in above)


print('CO3 DIFF changed modules: ' + (', '.join(sorted(changed)) or 'none'))
outside = sorted(module for module in changed if not covered(module))
if outside:
    print('CO3 DIFF changed outside the units: ' + ', '.join(outside))
    sys.exit(1)
EOF

    for unit in "${units[@]}"; do
        module=${unit%%:*}
        path=${unit#*:}
        unit_start=$SECONDS
        mkdir -p "units/$module/ref" "units/$module/net" "units/$module/out" "units/$module/synth"
        SYNTH_TOP=$module SYNTH_DIR=$work/units/$module/synth SYNTH_FILES="${rev_b_sources[*]}" THREADS=$threads \
            gatesyn "$root/tools/synth_block.tcl" > "units/$module/synth.log" 2>&1 \
            || { tail -20 "units/$module/synth.log"; fail "Rev B's $module was not synthesized"; }
        cp "units/$module/synth/$module.v" "units/$module/net/net.v"
        gatesyn ref --top "$module" --lib "$cells" --findings "units/$module/ref/findings.txt" --threads "$threads" \
            -o "units/$module/ref/ref.v" "${reference_sources[@]}" > "units/$module/ref.log" 2>&1 \
            || { tail -20 "units/$module/ref.log"; fail "the reference of $module was not written"; }
        if grep -q '^stop' "units/$module/ref/findings.txt"; then
            grep '^stop' "units/$module/ref/findings.txt"
            fail "the reference of $module was not written"
        fi

        # Clocks and scan controls of the unit
        clocks=()
        constants=()
        for port in clk ring_clk; do
            grep -q "^ *input $port;" "units/$module/ref/ref.v" && clocks+=("$port")
        done
        for port in scan_en test_mode; do
            grep -q "^ *input $port;" "units/$module/ref/ref.v" && constants+=("$port: 0")
        done
        [[ ${#clocks[@]} -gt 0 ]] || fail "$module has no clock input"
        {
            echo "input_paths:"
            echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
            echo "  - ['net/net.v', 'ref/ref.v.boxes']"
            echo "verilog_design1_top: $module"
            echo "verilog_design2_top: $module"
            echo "liberty_files: [$cells]"
            echo "registers: paired"
            echo "search: points"
            echo "coarse_cells: true"
            echo "clock: [$(IFS=,; echo "${clocks[*]}" | sed 's/,/, /g')]"
            echo "control_rule: off"
            [[ ${#constants[@]} -gt 0 ]] && echo "constants: {$(IFS=,; echo "${constants[*]}" | sed 's/,/, /g')}"
            echo "report_json: out/report.json"
            echo "log_file: out/eqcheck.log"
            echo "threads: $threads"
            echo "budget_wall_s: 600"
            echo "max_reported_differences: 100000"
        } > "units/$module/job.yaml"
        status=0
        (cd "units/$module" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
        grep 'Verdict' "units/$module/eqcheck.out" | sed "s/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /CO3 DIFF $module: /" | cut -c1-300 || true
        echo "CO3 DIFF $module: eqcheck exit $status after $((SECONDS - unit_start)) s"
        [[ -f "units/$module/out/report.json" ]] || fail "eqcheck wrote no report for $module"

        # Exit 0 proves every point equal. Exit 2 passes only as a finished sweep of the points that
        # leaves none undecided, with a counterexample for each point that differs.
        python3 - "units/$module/out/report.json" "$status" "$path" >> units.txt <<'EOF' || fail "$module is not decided"
import json
import re
import sys

report = json.load(open(sys.argv[1]))
status = int(sys.argv[2])
path = sys.argv[3]
if status == 0 and report['verdict'] == 'EQUIVALENT':
    sys.exit(0)
reasons = report['reasons']
if status != 2 or [reason['code'] for reason in reasons] != ['points-left']:
    sys.exit(f"CO3 DIFF {path}: eqcheck ended {report['verdict']}: {report['why']}")
counts = re.search(r'(\d+) compare points seem to differ and (\d+) are not decided', reasons[0]['detail'])
if counts is None:
    sys.exit(f"CO3 DIFF {path}: unread line: {reasons[0]['detail']}")
differing, undecided = int(counts.group(1)), int(counts.group(2))
points = reasons[0]['objects']
if undecided != 0 or reasons[0]['objects_count'] != differing or len(points) != differing:
    sys.exit(f"CO3 DIFF {path}: {undecided} points undecided, {len(points)} of {differing} differences listed")
witnesses = {point['golden']: point for point in report['diagnosis']['failing']}
for point in points:
    found = re.fullmatch(r'differs (\S+)', point)
    if found is None:
        sys.exit(f"CO3 DIFF {path}: unread point: {point}")
    witness = witnesses.get(found.group(1))
    if witness is None or len(set(witness['values'])) != 2:
        sys.exit(f"CO3 DIFF {path}: no counterexample for {found.group(1)}")
    register = re.fullmatch(r'(.+?)(\$\w+)?:\w+', witness['candidate'])
    if register is None:
        sys.exit(f"CO3 DIFF {path}: output {witness['candidate']} differs, so registers beyond the unit may change")
    print(f"{path}/{register.group(1)}")
EOF
    done
fi

# RESULT
# Every register found must be one of Rev B's netlist, and every one that the whole design showed
# different must be found.
python3 - units.txt design/shown.txt "$netlist" "$output" "$expected" <<'EOF'
import sys

units_path, shown_path, netlist_path, output_path, expected_path = sys.argv[1:6]
found = sorted(set(line.strip() for line in open(units_path) if line.strip()))
shown = [line.strip() for line in open(shown_path) if line.strip()]
netlist = open(netlist_path).read()
faults = []
for name in found:
    if '\\' + name + '$' not in netlist and ' ' + name + '$' not in netlist:
        faults.append(f'{name} is no register of the netlist')
for name in shown:
    if name not in found:
        faults.append(f'{name} differs in the whole design but in no unit')
open(output_path, 'w').write(''.join(name + '\n' for name in found))
print(f'CO3 DIFF found {len(found)} registers, written to {output_path}')
expected = set(line.strip() for line in open(expected_path) if line.strip())
for name in sorted(expected - set(found)):
    print(f'CO3 DIFF missing: {name}')
for name in sorted(set(found) - expected):
    print(f'CO3 DIFF unexpected: {name}')
for fault in faults:
    print(f'CO3 DIFF {fault}')
if faults:
    print('CO3 DIFF FAIL: the units do not agree with the netlist')
    sys.exit(1)
if expected != set(found):
    print(f'CO3 DIFF FAIL: the found set differs from {expected_path}')
    sys.exit(1)
EOF
echo "CO3 DIFF $(wc -l < "$output") registers changed ($((SECONDS - start)) s, $work)"
