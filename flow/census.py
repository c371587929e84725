import re
import sys
from collections import defaultdict

# FAILING ENDPOINTS BY UNIT AND CLASS
# Reads the lists that worst_paths.tcl writes for one corner and counts the failing setup endpoints by
# unit, register group and the start of their worst path (port, SRAM read data or register).

folder, corner = sys.argv[1], sys.argv[2]

CLASSES = [
    ("CO-1 margin stage", r"(read_hold|stored_near_q)\["),
    ("CO-2 clamp", r"clamp"),
    ("select_l12 expand", r"^u_select_l12/u_expand/"),
    ("select_l12 energy and vote", r"^u_select_l12/u_(energy|vote)/"),
    ("select_l0 expand", r"^u_select_l0/g_lane\[\d\]\.(expand|vertical|pixel|g0)"),
    ("select_l0 squares and energy", r"^u_select_l0/g_lane\[\d\]\.(square|energy|column|code|gathered)"),
    ("Gaussian reduce", r"^u_pyramid/"),
    ("residual", r"^u_residual/"),
    ("collapse", r"^u_collapse/"),
]


def endpoints(path):
    found = {}
    for line in open(path):
        match = re.match(r"(\S+)/\w+ \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)", line)
        if match:
            found[match.group(1)] = float(match.group(4))
    if not found and "No paths found" not in open(path).read() and "Endpoint" not in open(path).read():
        sys.exit(f"census: {path} not read")
    return found


every = endpoints(f"{folder}/failing_{corner}.rpt")
starts = {
    "from a port": endpoints(f"{folder}/failing_from_ports_{corner}.rpt"),
    "from SRAM read data": endpoints(f"{folder}/failing_from_srams_{corner}.rpt"),
}
to_ports = endpoints(f"{folder}/failing_to_ports_{corner}.rpt")

table = defaultdict(lambda: [0, 0.0, 0.0])
for name, slack in every.items():
    start = "from a register"
    for label, found in starts.items():
        if name in found and abs(found[name] - slack) < 0.0005:
            start = label
    kind = "other"
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            kind = label
            break
    if start != "from a register":
        kind = start
    row = table[kind]
    row[0] += 1
    row[1] = min(row[1], slack)
    row[2] += slack

units = defaultdict(lambda: [0, 0.0])
for name, slack in every.items():
    unit = "/".join(name.split("/")[:2]) if name.count("/") > 1 else name.split("/")[0]
    unit = re.sub(r"\[\d+\]", "[*]", unit.split(".")[0])
    units[unit][0] += 1
    units[unit][1] = min(units[unit][1], slack)

print(f"failing setup endpoints of clk at {corner}: {len(every)}, worst {min(every.values(), default=0.0):.3f} ns, "
      f"total {sum(every.values()):.1f} ns; to output ports {len(to_ports)}")
print(f"{'class':34s} {'endpoints':>9s} {'worst_ns':>9s} {'total_ns':>9s}")
for kind, (count, worst, total) in sorted(table.items(), key=lambda item: item[1][1]):
    print(f"{kind:34s} {count:9d} {worst:9.3f} {total:9.1f}")
print(f"{'unit':40s} {'endpoints':>9s} {'worst_ns':>9s}")
for unit, (count, worst) in sorted(units.items(), key=lambda item: item[1][1]):
    print(f"{unit:40s} {count:9d} {worst:9.3f}")
