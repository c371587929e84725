import re
import sys

# BAND
# The datapath band between the SRAM rows, from the floorplan (y in um).
BAND = (490.7, 1405.9)
CORE_WIDTH = 2996.9


def places(path):
    found = {}
    for line in open(path):
        name, x, y = line.split()
        found[name] = (float(x), float(y))
    return found


def region(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    rows = "band" if all(BAND[0] <= y <= BAND[1] for y in ys) else "band and SRAM rows"
    third = ["west", "middle", "east"]
    columns = sorted({third[min(2, int(3 * x / CORE_WIDTH))] for x in xs}, key=third.index)
    return f"{rows}, {' to '.join([columns[0], columns[-1]]) if len(columns) > 1 else columns[0]}"


def paths(report, where):
    text = open(report).read()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
        clocks = [float(v) for v in re.findall(r"(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", block)]
        levels = 0
        cell = 0.0
        wire = 0.0
        points = []
        data = block.split("clock network delay (propagated)")[1].split("data arrival time")[0]
        first = True
        for line in data.splitlines():
            match = re.match(r"\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(\w+) \((\S+)\)", line)
            if not match:
                continue
            output = match.group(1) is not None
            delay = float(match.group(4))
            instance = match.group(6)
            if instance not in where:
                sys.exit(f"worst_paths: no place for {instance}")
            points.append(where[instance])
            if output:
                if first:
                    first = False
                else:
                    levels += 1
                cell += delay
            else:
                wire += delay
        if first or len(clocks) != 2:
            sys.exit(f"worst_paths: path to {end} not read")
        span = abs(points[0][0] - points[-1][0]) + abs(points[0][1] - points[-1][1])
        found.append((start, end, slack, levels, cell, wire, clocks[0] - clocks[1], span, region(points)))
    if len(found) != 5:
        sys.exit(f"worst_paths: {len(found)} paths in {report}, 5 expected")
    return found


for report in sys.argv[1:]:
    where = places(report.replace(".rpt", ".places"))
    print(report.split("/")[-1])
    print("slack_ns levels cell_ns wire_ns launch_minus_capture_clock_ns span_um region | start -> end")
    for start, end, slack, levels, cell, wire, skew, span, area in paths(report, where):
        print(f"{slack:.3f} {levels} {cell:.3f} {wire:.3f} {skew:+.3f} {span:.0f} {area} | {start} -> {end}")
