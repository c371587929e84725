#!/usr/bin/env bash
set -euo pipefail

broken=""
if [[ "${1:-}" == "--invert-gate" || "${1:-}" == "--move-gate" ]]; then
    broken=${1#--}
    shift
fi
if [[ $# -ne 2 ]]; then
    echo "usage: $0 [--invert-gate | --move-gate] DATABASE FILE_LIST" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd -P)
database=$(realpath "$1")
file_list=$(realpath "$2")
synthesized=$(dirname "$file_list")/mitre_ffe.v
[[ -f "$synthesized" ]] || { echo "EQUIV FAIL: no synthesized netlist $synthesized"; exit 1; }
threads=${DFT_THREADS:-4}
kit=$PDK_ROOT/sky130A/libs.ref
libraries=(
    "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
    "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
)

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real build folder with the reference and netlist one folder below.
work=$(realpath -m "${DFT_WORK:-$root/build/dft}")/equiv
[[ -n "$broken" ]] && work=$work/${broken/-/_}
rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/out" "$work/placed" "$work/enable_gates/ref" "$work/enable_gates/net"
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
write_verilog placed/net.v
EOF
laypnr -exit netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; echo "EQUIV FAIL: no netlist"; exit 1; }

# BROKEN COPIES
# A NAND turned into an AND, or the GATE pin of the first enable gate moved to the enable of a gate
# in another module (and that of a gate in the fold proof below), to see each part fail.
if [[ $broken == invert-gate ]]; then
    python3 - <<'EOF'
import re
text = open('placed/net.v').read()
found = re.search(r' sky130_fd_sc_hd__nand2_1 (\S+) \(([^;]*);', text)
cell = found.group(0).replace('sky130_fd_sc_hd__nand2_1', 'sky130_fd_sc_hd__and2_1').replace('.Y(', '.X(')
open('placed/net.v', 'w').write(text[:found.start()] + cell + text[found.end():])
print(f"EQUIV inverted gate {found.group(1)}")
EOF
elif [[ $broken == move-gate ]]; then
    python3 - <<'EOF'
import re
text = open('placed/net.v').read()
gates = list(re.finditer(r' sky130_fd_sc_hd__sdlclkp_\d+ \\(\S*/)?enable_gate_\d+ +\(([^;]*);', text))
first = gates[0]
other = next(gate for gate in gates if gate.group(1) != first.group(1))
pin = re.search(r'\.GATE\((\\\S+ |[^()\s]*)\)', first.group(0))
net = re.search(r'\.GATE\((\\\S+ |[^()\s]*)\)', other.group(0)).group(1)
text = text[:first.start() + pin.start(1)] + net + text[first.start() + pin.end(1):]
open('placed/net.v', 'w').write(text)
print(f"EQUIV moved the GATE pin of {first.group(0).split()[1]} from {pin.group(1).strip()} to {net.strip()}")
EOF
fi

# ENABLE GATES
# The layout flow turns sets of enable flops into plain flops behind a kit clock gate. eqcheck finds
# no relation between the registers of such a netlist and the RTL, and ends without an answer. So each
# of these gates is checked against the pattern that the flow writes, then folded back into enable
# flops in the copy that eqcheck reads. The fold proof below shows that the fold keeps the function.
pattern=0
python3 - placed/net.v "$synthesized" net/net.v <<'EOF' || pattern=$?
import re
import sys

placed_path, synthesized_path, folded_path = sys.argv[1:4]
instance_pattern = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)')
net_pattern = r'(\\\S+ |[^()\s]*)'
buffer_pattern = re.compile(r'sky130_fd_sc_hd__(buf|clkbuf|dlygate\w+|clkdlybuf\w+)_\d+$')
flop_pattern = re.compile(r'sky130_fd_sc_hd__(sdfxtp_[124]|dfxtp_1)$')
output_pins = {'X', 'Y', 'Q', 'Q_N', 'GCLK'}


def read(path):
    text = open(path).read()
    cells = {}
    for found in instance_pattern.finditer(text):
        pins = {pin: net.strip().lstrip('\\') for pin, net in pin_pattern.findall(found.group(3))}
        cells[found.group(2).lstrip('\\')] = (found.group(1), pins, found.span())
    drivers = {}
    loads = {}
    for name, (cell, pins, span) in cells.items():
        for pin, net in pins.items():
            if pin in output_pins:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    return text, cells, drivers, loads


def raw(name, pin):
    begin, end = cells[name][2]
    return re.search(r'\.' + pin + r'\(' + net_pattern + r'\)', text[begin:end]).group(1)


def source(net, cells, drivers):
    while net in drivers and buffer_pattern.match(cells[drivers[net]][0]):
        net = cells[drivers[net]][1]['A']
    return net


text, cells, drivers, loads = read(placed_path)
_, synthesized, synthesized_drivers, _ = read(synthesized_path)
gates = sorted(name for name, (cell, pins, span) in cells.items()
               if re.match(r'sky130_fd_sc_hd__sdlclkp_\d+$', cell) and re.search(r'(^|/)enable_gate_\d+$', name))

# PATTERN
# Each gate's flops were enable flops with one clock and one enable after synthesis. The gate has
# CLK on that clock and GATE on that enable, or, where the clock came from an RTL gate, CLK on
# that gate's clock and GATE on an AND of that gate's enable and the flops' enable. Buffers of
# the placement are looked through.
faults = []
edits = []
folded = 0
and_gates = 0
for gate in gates:
    pins = cells[gate][1]
    first_fault = len(faults)
    if source(pins.get('SCE', ''), cells, drivers) != 'scan_en':
        faults.append(f'{gate}: SCE is not on scan_en')
    flops = loads.get(pins.get('GCLK', ''), [])
    if not flops:
        faults.append(f'{gate}: GCLK drives nothing')
    originals = set()
    for flop, pin in flops:
        cell = cells[flop][0]
        if pin != 'CLK' or not flop_pattern.match(cell):
            faults.append(f'{gate}: GCLK reaches pin {pin} of {cell} {flop}')
            continue
        original = synthesized.get(flop)
        if original is None or not re.match(r'sky130_fd_sc_hd__edfxtp_\d+$', original[0]):
            faults.append(f'{gate}: {flop} is no enable flop in the synthesized netlist')
            continue
        originals.add((source(original[1]['CLK'], synthesized, synthesized_drivers),
                       source(original[1]['DE'], synthesized, synthesized_drivers)))
    if len(originals) != 1:
        faults.append(f'{gate}: its flops had {len(originals)} pairs of clock and enable after synthesis')
        continue
    clock, enable = originals.pop()
    gate_clock = source(pins.get('CLK', ''), cells, drivers)
    gate_enable = source(pins.get('GATE', ''), cells, drivers)
    clock_text = raw(gate, 'CLK')
    enable_text = raw(gate, 'GATE')
    outer = synthesized_drivers.get(clock)
    if outer is None:
        if (gate_clock, gate_enable) != (clock, enable):
            faults.append(f'{gate}: CLK {gate_clock} and GATE {gate_enable}, where its flops had {clock} and {enable}')
    elif re.match(r'sky130_fd_sc_hd__sdlclkp_\d+$', synthesized[outer][0]):
        outer_clock = source(synthesized[outer][1]['CLK'], synthesized, synthesized_drivers)
        outer_enable = source(synthesized[outer][1]['GATE'], synthesized, synthesized_drivers)
        both = drivers.get(gate_enable)
        inputs = {}
        if both is not None and re.match(r'sky130_fd_sc_hd__and2_\d+$', cells[both][0]):
            inputs = {source(cells[both][1][pin], cells, drivers): pin for pin in ('A', 'B')}
        kept = cells.get(outer, ('', {}, None))
        if gate_clock != outer_clock or set(inputs) != {outer_enable, enable}:
            faults.append(f'{gate}: CLK {gate_clock} and GATE {gate_enable}, where its flops sat behind {outer} '
                          f'on {outer_clock} with GATE {outer_enable} and had DE {enable}')
        elif (not re.match(r'sky130_fd_sc_hd__sdlclkp_\d+$', kept[0])
              or source(kept[1].get('CLK', ''), cells, drivers) != outer_clock
              or source(kept[1].get('GATE', ''), cells, drivers) != outer_enable
              or source(kept[1].get('SCE', ''), cells, drivers) != 'scan_en'):
            faults.append(f'{gate}: the RTL gate {outer} is missing or changed in the netlist')
        else:
            # The flops go back behind the RTL gate, with their own enable on DE.
            clock_text = raw(outer, 'GCLK')
            enable_text = raw(both, inputs[enable])
            and_gates += 1
    else:
        faults.append(f'{gate}: its flops had their clock from {synthesized[outer][0]} {outer}')

    # FOLD
    # The gate goes, and each of its flops becomes the enable flop of the same kind, with the gate's
    # CLK and GATE nets on its CLK and DE pins, or behind the RTL gate in the AND form. A gate that
    # breaks the pattern but drives flop clocks alone is folded all the same, so that eqcheck also
    # judges what it does.
    if any(': GCLK ' in fault for fault in faults[first_fault:]):
        continue
    edits.append((cells[gate][2], ''))
    for flop, pin in flops:
        cell, flop_pins, span = cells[flop]
        statement = text[span[0]:span[1]].replace(cell, cell.replace('dfxtp', 'edfxtp'), 1)
        statement = re.sub(r'\.CLK\(' + net_pattern + r'\)', lambda m: f'.CLK({clock_text}), .DE({enable_text})', statement)
        edits.append((span, statement))
        folded += 1

pieces = []
last = 0
for (begin, end), replacement in sorted(edits):
    pieces.append(text[last:begin])
    pieces.append(replacement)
    last = end
pieces.append(text[last:])
open(folded_path, 'w').write(''.join(pieces))

print(f'EQUIV enable gates: {len(gates)}, {and_gates} of them on an AND with the enable of an RTL gate')
for fault in faults[:16]:
    print(f'EQUIV pattern fault: {fault}')
if faults:
    print(f'EQUIV PATTERN FAIL: {len(faults)} faults')
else:
    print(f'EQUIV pattern holds for all {len(gates)} enable gates')
print(f'EQUIV fold: {len(edits) - folded} gates taken out, {folded} flops made enable flops')
sys.exit(1 if faults else 0)
EOF

# FOLD PROOF
# The forms of the fold, proved register by register with the gates taken for enables: a gate
# before a plain flop and before scan flops of each drive, on both clocks, against enable flops, and
# the AND form against an enable flop behind an RTL gate.
cat > enable_gates/ref/enable_gates.v <<'EOF'
module enable_gates (clk, ring_clk, scan_en, outer, enable, data, scan, q);
  input clk;
  input ring_clk;
  input scan_en;
  input outer;
  input [1:0] enable;
  input [5:0] data;
  input [5:0] scan;
  output [5:0] q;
  wire outer_clk;
  sky130_fd_sc_hd__edfxtp_1 plain (.CLK(clk), .D(data[0]), .DE(enable[0]), .Q(q[0]));
  sky130_fd_sc_hd__sedfxtp_1 scan_1 (.CLK(clk), .D(data[1]), .DE(enable[0]), .SCD(scan[1]), .SCE(scan_en), .Q(q[1]));
  sky130_fd_sc_hd__sedfxtp_2 scan_2 (.CLK(clk), .D(data[2]), .DE(enable[0]), .SCD(scan[2]), .SCE(scan_en), .Q(q[2]));
  sky130_fd_sc_hd__sedfxtp_4 scan_4 (.CLK(clk), .D(data[3]), .DE(enable[0]), .SCD(scan[3]), .SCE(scan_en), .Q(q[3]));
  sky130_fd_sc_hd__sdlclkp_4 outer_gate (.CLK(clk), .GATE(outer), .SCE(scan_en), .GCLK(outer_clk));
  sky130_fd_sc_hd__sedfxtp_1 nested (.CLK(outer_clk), .D(data[4]), .DE(enable[1]), .SCD(scan[4]), .SCE(scan_en), .Q(q[4]));
  sky130_fd_sc_hd__sedfxtp_1 ring (.CLK(ring_clk), .D(data[5]), .DE(enable[1]), .SCD(scan[5]), .SCE(scan_en), .Q(q[5]));
endmodule
EOF
cat > enable_gates/net/enable_gates.v <<'EOF'
module enable_gates (clk, ring_clk, scan_en, outer, enable, data, scan, q);
  input clk;
  input ring_clk;
  input scan_en;
  input outer;
  input [1:0] enable;
  input [5:0] data;
  input [5:0] scan;
  output [5:0] q;
  wire gated_clk;
  wire both;
  wire nested_clk;
  wire ring_gated_clk;
  sky130_fd_sc_hd__sdlclkp_4 gate (.CLK(clk), .GATE(enable[0]), .SCE(scan_en), .GCLK(gated_clk));
  sky130_fd_sc_hd__dfxtp_1 plain (.CLK(gated_clk), .D(data[0]), .Q(q[0]));
  sky130_fd_sc_hd__sdfxtp_1 scan_1 (.CLK(gated_clk), .D(data[1]), .SCD(scan[1]), .SCE(scan_en), .Q(q[1]));
  sky130_fd_sc_hd__sdfxtp_2 scan_2 (.CLK(gated_clk), .D(data[2]), .SCD(scan[2]), .SCE(scan_en), .Q(q[2]));
  sky130_fd_sc_hd__sdfxtp_4 scan_4 (.CLK(gated_clk), .D(data[3]), .SCD(scan[3]), .SCE(scan_en), .Q(q[3]));
  sky130_fd_sc_hd__and2_1 nested_and (.A(outer), .B(enable[1]), .X(both));
  sky130_fd_sc_hd__sdlclkp_4 nested_gate (.CLK(clk), .GATE(both), .SCE(scan_en), .GCLK(nested_clk));
  sky130_fd_sc_hd__sdfxtp_1 nested (.CLK(nested_clk), .D(data[4]), .SCD(scan[4]), .SCE(scan_en), .Q(q[4]));
  sky130_fd_sc_hd__sdlclkp_4 ring_gate (.CLK(ring_clk), .GATE(enable[1]), .SCE(scan_en), .GCLK(ring_gated_clk));
  sky130_fd_sc_hd__sdfxtp_1 ring (.CLK(ring_gated_clk), .D(data[5]), .SCD(scan[5]), .SCE(scan_en), .Q(q[5]));
endmodule
EOF
if [[ $broken == move-gate ]]; then
    sed -i 's/GATE(enable\[0\])/GATE(enable[1])/' enable_gates/net/enable_gates.v
    echo "EQUIV moved the GATE pin of gate in the fold proof from enable[0] to enable[1]"
fi
{
    echo "input_paths: ['ref/enable_gates.v', 'net/enable_gates.v']"
    echo "verilog_design1_top: enable_gates"
    echo "verilog_design2_top: enable_gates"
    echo "liberty_files: [${libraries[0]}]"
    echo "mode: strict"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    echo "clock_gates: as_enables"
    echo "constants: {scan_en: 0}"
    echo "report_json: out/report.json"
    echo "log_file: out/eqcheck.log"
    echo "threads: 1"
    echo "budget_wall_s: 120"
} > enable_gates/job.yaml
fold_proof=0
(cd enable_gates && eqcheck --config job.yaml > eqcheck.out 2>&1) || fold_proof=$?
grep 'Verdict' enable_gates/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] Verdict/EQUIV fold proof/' | cut -c1-300 || true
echo "EQUIV fold proof exit $fold_proof"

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
grep -E 'Verdict|diagnosis' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-600 || true
echo "EQUIV eqcheck exit $status after $((SECONDS - start)) s ($work)"
echo "EQUIV checked: the enable gates against their pattern, the fold, and the folded netlist against the RTL;"
echo "EQUIV not checked: the placed netlist with its enable gates against the RTL in one proof"
if [[ $pattern -ne 0 || $fold_proof -ne 0 ]]; then
    echo "EQUIV FAIL"
    exit 1
fi
if [[ $status -ne 0 ]]; then
    echo "EQUIV FAIL"
    exit "$status"
fi
echo "EQUIV PASS"
