#!/usr/bin/env python3
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["floorplan", "scan_swap", "pdn", "global_place", "detail_place", "cts_tree", "cts", "global_route", "route"]
PREFIX = "sky130_fd_sc_hd__"
REGISTERS = {"sedfxtp", "sdfxtp", "sdfrtp", "sdfstp", "dfxtp", "dfrtp", "dfstp", "edfxtp", "dlxtn"}
BUFFERS = {"buf", "inv", "clkbuf", "clkinv", "bufinv", "bufbuf", "clkdlybuf4s25", "clkdlybuf4s50",
           "clkdlybuf4s15", "clkdlybuf4s18", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
           "dlymetal6s4s", "dlymetal6s6s"}
HIGH_FANOUT = 16        # loads
LONG_WIRE_UM = 400.0    # half perimeter


class Failure(Exception):
    pass


# INPUTS
def folders():
    if len(sys.argv) == 3:
        return Path(sys.argv[1]), Path(sys.argv[2])
    if "BREAKDOWN_INPUT" in os.environ and "BREAKDOWN_OUTPUT" in os.environ:
        return Path(os.environ["BREAKDOWN_INPUT"]), Path(os.environ["BREAKDOWN_OUTPUT"])
    raise Failure("give the build folder and the breakdown folder, as arguments or BREAKDOWN_INPUT and BREAKDOWN_OUTPUT")


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


CELL_COLUMNS = ["instance", "master", "type", "area_um2", "x_um", "y_um", "status", "outputs"]
NET_COLUMNS = ["net", "drivers", "loads", "load_masters", "hpwl_um"]


def read_cells(folder, stage):
    cells = {}
    for row in read_table(folder / f"cells_{stage}.tsv", CELL_COLUMNS):
        row["area"] = float(row["area_um2"])
        cells[row["instance"]] = row
    return cells


def read_nets(folder, name):
    nets = {}
    for row in read_table(folder / f"nets_{name}.tsv", NET_COLUMNS):
        row["drivers"] = row["drivers"].split()
        row["loads"] = row["loads"].split()
        row["load_masters"] = row["load_masters"].split()
        row["hpwl"] = float(row["hpwl_um"])
        nets[row["net"]] = row
    return nets


def counted(cell):
    # Sign-off's placed cells: standard cells without taps and fill.
    return cell["type"] not in {"BLOCK", "CORE_SPACER", "CORE_WELLTAP"}


def family(master):
    return re.sub(r"_\d+$", "", master.removeprefix(PREFIX))


def drive(master):
    found = re.search(r"_(\d+)$", master)
    return int(found.group(1)) if found else 0


def plain(name):
    return name.replace("\\", "")


def module_of(name):
    name = plain(name)
    return name.split("/")[0] if "/" in name else ""


# LOG MESSAGES
def messages(log, code, pattern, required=True):
    found = []
    for line in log.read_text().splitlines():
        if f"[INFO {code}]" in line or (code.startswith("@") and line.startswith(code[1:])):
            match = re.search(pattern, line)
            if not match:
                raise Failure(f"{log.name}: unparsed {code} line: {line}")
            found.append(tuple(int(value) for value in match.groups()))
    if required and not found:
        raise Failure(f"{log.name}: no {code} message")
    return found


def placement_without_repair(place):
    """What the log says of a timing-driven placement that kept no repair, or None where it says nothing."""
    text = place.read_text()
    iterations = re.findall(r"\[INFO GPL-0100\] Timing-driven iteration at \d+, virtual: (\w+)\.", text)
    if len(iterations) != text.count("[INFO GPL-0100]"):
        raise Failure(f"{place.name}: unparsed GPL-0100 line")
    if not iterations or set(iterations) != {"true"}:
        return None
    # The delta area of the pass that ran the timing-driven iterations, not of the first placement.
    delta = re.search(r"\[INFO GPL-1013\] Total timing-driven delta area: ([\d.]+)", text[text.index("[INFO GPL-0100]"):])
    if not delta or float(delta.group(1)) != 0.0:
        return None
    return f"{len(iterations)} timing-driven iterations, all virtual, with a timing-driven delta area of {delta.group(1)}"


def log_figures(logs):
    figures = {}
    place = logs / "global_place.log"
    figures["td_area"] = [float(value) for value in re.findall(r"GPL-0107\] Timing-driven: repair_design delta area: ([\d.]+)", place.read_text())]
    figures["td_absent"] = None
    if not figures["td_area"]:
        figures["td_absent"] = placement_without_repair(place)
        if figures["td_absent"] is None:
            raise Failure("global_place.log: no GPL-0107 message, and no timing-driven pass that kept the netlist")
    swap = logs / "scan_swap.log"
    figures["enable_gates"] = messages(swap, "@ENABLE GATES", r"ENABLE GATES (\d+) gates over (\d+) flops, (\d+) of them on the enables "
                                       r"of (\d+) gates of the RTL, (\d+) of which went; (\d+) enable flops kept", required=False)
    figures["lockups"] = messages(place, "@SCAN", r"with (\d+) lockup latches")[0][0]
    detail = logs / "detail_place.log"
    figures["inputs"] = messages(detail, "RSZ-0027", r"Inserted (\d+) ")[0][0]
    figures["outputs"] = messages(detail, "RSZ-0028", r"Inserted (\d+) ")[0][0]
    figures["ties"] = sum(value for value, in messages(detail, "RSZ-0042", r"Inserted (\d+) tie"))
    figures["dp_buffers"] = [value for value, _ in messages(detail, "RSZ-0038", r"Inserted (\d+) buffers in (\d+) nets")]
    figures["dp_resized"] = [value for value, in messages(detail, "RSZ-0039", r"Resized (\d+) instances")]
    cts = logs / "cts.log"
    figures["gate_copies"] = messages(cts, "@CLOCK GATES", r"CLOCK GATES (\d+) copies")[0][0]
    figures["ring_buffers"] = sum(value for value, in messages(cts, "CTS-0018", r"Created (\d+) clock buffers"))
    figures["cts_design"] = messages(cts, "RSZ-0038", r"Inserted (\d+) buffers in (\d+) nets")[0][0]
    figures["cts_design_resized"] = messages(cts, "RSZ-0039", r"Resized (\d+) instances")[0][0]
    # The setup repair reports no insertion where it only resized.
    figures["cts_setup_buffers"] = sum(value for value, in messages(cts, "RSZ-0040", r"Inserted (\d+) buffers", required=False))
    figures["cts_setup_resized"] = messages(cts, "RSZ-0051", r"Resized (\d+) instances: (\d+) up, (\d+) up match, (\d+) down")[0]
    figures["cts_hold"] = [value for value, in messages(cts, "RSZ-0032", r"Inserted (\d+) hold buffers")]
    figures["cts_hold_resized"] = [value for value, in messages(cts, "RSZ-0132", r"Resized (\d+) instances")]
    route = logs / "global_route.log"
    figures["gr_design"] = messages(route, "RSZ-0038", r"Inserted (\d+) buffers in (\d+) nets")[0][0]
    figures["gr_design_resized"] = messages(route, "RSZ-0039", r"Resized (\d+) instances")[0][0]
    setup = messages(route, "RSZ-0051", r"Resized (\d+) instances: (\d+) up, (\d+) up match, (\d+) down", required=False)
    figures["gr_setup_resized"] = setup[0] if setup else None
    figures["gr_hold"] = [value for value, in messages(route, "RSZ-0032", r"Inserted (\d+) hold buffers")]
    figures["gr_hold_resized"] = [value for value, in messages(route, "RSZ-0132", r"Resized (\d+) instances")]
    figures["gr_diodes"] = messages(route, "GRT-0015", r"Inserted (\d+) diodes")[0][0]
    final = logs / "route.log"
    figures["rt_diodes"] = sum(value for value, in messages(final, "GRT-0015", r"Inserted (\d+) diodes"))
    figures["rt_design"] = sum(value for value, _ in messages(final, "RSZ-0038", r"Inserted (\d+) buffers in (\d+) nets"))
    figures["rt_resized"] = sum(value for value, in messages(final, "RSZ-0039", r"Resized (\d+) instances")) + \
        sum(value for value, in messages(final, "RSZ-0132", r"Resized (\d+) instances"))
    figures["rt_hold"] = sum(value for value, in messages(final, "RSZ-0032", r"Inserted (\d+) hold buffers"))
    return figures


# ORIGIN OF EACH CELL
def numbered(name):
    found = re.fullmatch(r"([a-z_]+?)(\d+)", name)
    return (found.group(1), int(found.group(2))) if found else (None, None)


ENABLE_GATE = r"(.*/)?enable_gate_(\d+)"
ENABLE_AND = r"(.*/)?enable_and_(\d+)"


def outputs(cell):
    return dict(plain(pair).split("=", 1) for pair in cell["outputs"].split())


def check_output(name, cell, pin, net):
    """Stops where a new cell of a step does not drive the net that the step names after it."""
    found = outputs(cell).get(pin)
    if found != net:
        raise Failure(f"{plain(name)} ({cell['master']}) drives {found} on {pin}, not {net}")


def steps_of_stage(stage, new, cells, figures):
    """Names the step of the stage that made each new instance."""
    steps = {}
    counters = {}
    for name in new:
        prefix, number = numbered(name)
        counters[name] = (prefix, number)
    if stage == "detail_place":
        repairs = sorted((number, name) for name, (prefix, number) in counters.items()
                         if prefix in {"load_slew", "max_cap", "split", "wire", "rebuffer"})
        first_round = figures["dp_buffers"][0]
    if stage == "cts":
        remaps = [number for name, (prefix, number) in counters.items() if prefix == "remap"]
        first_remap = min(remaps) if remaps else None
    for name in new:
        cell = cells[name]
        prefix, number = counters[name]
        kind = family(cell["master"])
        step = None
        if stage == "pdn" and cell["type"] == "CORE_WELLTAP":
            step = "taps"
        elif stage == "scan_swap":
            gate = re.fullmatch(ENABLE_GATE, plain(name))
            both = re.fullmatch(ENABLE_AND, plain(name))
            if gate and kind == "sdlclkp":
                check_output(name, cell, "GCLK", f"{gate.group(1) or ''}enable_gclk_{gate.group(2)}")
                step = "scan swap, enable gates"
            elif both and kind == "and2":
                check_output(name, cell, "X", f"{both.group(1) or ''}enable_both_{both.group(2)}")
                step = "scan swap, AND cells of enable gates"
        elif stage == "global_place":
            if name.startswith("scan_lockup_") or name.startswith("scan_out_gate_"):
                step = "scan stitching"
            elif prefix == "rebuffer":
                step = "timing-driven placement, repair"
        elif stage == "detail_place":
            if prefix == "input" or prefix == "output":
                step = "port buffers"
            elif kind == "conb":
                step = "tie cells, one per load"
            elif prefix in {"load_slew", "max_cap", "split", "wire", "rebuffer"}:
                rank = [entry[1] for entry in repairs].index(name)
                step = "repair_design, first round" if rank < first_round else "repair_design, second round"
        elif stage == "cts_tree":
            copy = re.fullmatch(r"(.+)_copy(\d+)", plain(name))
            gate = re.fullmatch(ENABLE_GATE, copy.group(1)) if copy else None
            if kind == "sdlclkp" and gate:
                check_output(name, cell, "GCLK", f"{gate.group(1) or ''}enable_gclk_{gate.group(2)}_copy{copy.group(2)}")
                step = "clock tree, enable gate copies"
            elif kind == "sdlclkp" and copy:
                step = "clock tree, gate copies"
            elif name.startswith("cts_leaf_"):
                step = "clock tree, leaf buffers"
            elif name.startswith("cts_macro_leaf_"):
                step = "clock tree, macro leaf buffers"
            elif re.match(r"cts_l\d+_", name):
                step = "clock tree, inverter levels"
            elif prefix == "cts_root_repeater_":
                check_output(name, cell, "X", f"cts_root_far_net_{number}")
                if f"cts_root_{number}" not in cells:
                    raise Failure(f"{name} repeats no root cts_root_{number}")
                step = "clock tree, root repeaters"
            elif name.startswith("cts_root_"):
                step = "clock tree, roots"
            elif kind in {"clkbuf", "clkinv"} and re.match(r"clkbuf_(leaf_)?\d+_", name):
                step = "ring clock tree"
        elif stage == "cts":
            if prefix in {"load_slew", "max_cap"} and (first_remap is None or number < first_remap):
                step = "clock tree stage, repair_design"
            elif prefix in {"remap", "load_slew", "rebuffer", "split"}:
                step = "clock tree stage, setup repair"
            elif prefix == "hold":
                step = "clock tree stage, hold repair"
        elif stage == "global_route":
            if prefix == "load_slew":
                step = "global route, repair_design"
            elif prefix in {"remap", "rebuffer", "split"}:
                step = "global route, setup repair"
            elif prefix == "hold":
                step = "global route, hold repair"
            elif kind == "diode":
                step = "global route, antenna diodes"
            elif prefix in {"antbuf", "antload"}:
                step = "global route, antenna repeaters and loads"
        elif stage == "route":
            if kind == "fill":
                step = "fill"
            elif kind == "diode":
                step = "route, antenna diodes"
            elif prefix == "antload":
                step = "route, antenna loads"
            elif prefix == "antbuf":
                step = "route, antenna repeaters"
            elif prefix == "hold":
                step = "route, hold repair"
            elif prefix == "load_slew":
                step = "route, repair_design"
            elif prefix == "wire":
                step = "route, buffers at block pins"
            elif kind == "conb":
                step = "route, tie cells"
        if step is None:
            raise Failure(f"{stage}: no step for new instance {name} ({cell['master']})")
        steps[name] = step
    return steps


def synthesis_kind(master):
    kind = family(master)
    if kind in REGISTERS:
        return f"synthesis, registers {kind}"
    if kind == "sdlclkp":
        return "synthesis, clock gates"
    if kind == "conb":
        return "synthesis, tie cells"
    if kind in BUFFERS:
        return "synthesis, buffers and inverters"
    return "synthesis, logic"


# TABLES
def table(headings, rows, title=None):
    text = [[str(value) for value in row] for row in [headings] + rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, ""]
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip())
    lines.append(rule)
    for row in text[1:]:
        lines.append("  ".join(cell.rjust(width) if i else cell.ljust(width) for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def number(value, digits=0):
    return f"{value:,.{digits}f}"


# PART 1: CELLS AND AREA BY ORIGIN
def cells_by_origin(folder, figures, report):
    stages = {stage: read_cells(folder, stage) for stage in STAGES}
    final = stages["route"]
    origin = {}
    for name, cell in stages["floorplan"].items():
        origin[name] = ("floorplan", synthesis_kind(stages["scan_swap"][name]["master"]) if name in stages["scan_swap"] else "synthesis, logic")
    added = Counter()
    added_area = Counter()
    flow = []
    for previous, stage in zip(STAGES, STAGES[1:]):
        before, after = stages[previous], stages[stage]
        new = [name for name in after if name not in before]
        gone = [name for name in before if name not in after]
        steps = steps_of_stage(stage, new, after, figures)
        for name in new:
            origin[name] = (stage, steps[name])
            if counted(after[name]):
                added[steps[name]] += 1
                added_area[steps[name]] += after[name]["area"]
        up = down = level = 0
        resize_area = 0.0
        for name in after:
            if name in before and after[name]["master"] != before[name]["master"] and counted(after[name]):
                change = after[name]["area"] - before[name]["area"]
                resize_area += change
                order = (drive(after[name]["master"]), after[name]["area"]) > (drive(before[name]["master"]), before[name]["area"])
                lower = (drive(after[name]["master"]), after[name]["area"]) < (drive(before[name]["master"]), before[name]["area"])
                up += order
                down += lower
                level += not order and not lower
        removed = [name for name in gone if counted(before[name])]
        removed_by = Counter(origin[name][1] for name in removed)
        flow.append({
            "stage": stage,
            "added": sum(1 for name in new if counted(after[name])),
            "added_area": sum(after[name]["area"] for name in new if counted(after[name])),
            "removed": len(removed),
            "removed_area": sum(before[name]["area"] for name in removed),
            "removed_by": removed_by,
            "up": up, "down": down, "level": level,
            "resize_area": resize_area,
            "cells": sum(1 for cell in after.values() if counted(cell)),
            "area": sum(cell["area"] for cell in after.values() if counted(cell)),
        })

    # A placement that kept no repair has a zero row, and only scan stitching's cells are new there.
    if figures["td_absent"]:
        place = next(entry for entry in flow if entry["stage"] == "global_place")
        others = [name for name in stages["global_place"] if name not in stages["pdn"] and origin[name][1] != "scan stitching"]
        if others or place["removed"] or place["up"] + place["down"] + place["level"]:
            raise Failure(f"global_place.log shows no placement repair, but global_place added {len(others)} cells besides "
                          f"scan stitching, removed {place['removed']} and resized {place['up'] + place['down'] + place['level']}")
        added["timing-driven placement, repair"] += 0

    # Final cells by the step that made them.
    survivors = Counter()
    survivor_area = Counter()
    for name, cell in final.items():
        if counted(cell):
            survivors[origin[name][1]] += 1
            survivor_area[origin[name][1]] += cell["area"]
    for name, cell in stages["floorplan"].items():
        if counted(cell):
            added[origin[name][1]] += 1
            added_area[origin[name][1]] += cell["area"]
    order = sorted(added, key=lambda step: (step_rank(step), step))
    rows = []
    for step in order:
        rows.append([step, number(added[step]), number(survivors[step]), number(survivor_area[step], 1),
                     f"{100 * survivor_area[step] / sum(survivor_area.values()):.1f}"])
    total_cells = sum(survivors.values())
    total_area = sum(survivor_area.values())
    rows.append(["total", number(sum(added.values())), number(total_cells), number(total_area, 1), "100.0"])
    table(["origin", "added", "final", "final area um2", "area %"], rows, "Final placed cells by origin")
    if total_cells != report["placed_cells"] or abs(total_area - report["cell_area_um2"]) > 0.01:
        raise Failure(f"final cells {total_cells}, {total_area:.3f} um2 differ from sign-off's {report['placed_cells']}, {report['cell_area_um2']:.3f}")

    rows = []
    start = stages["floorplan"]
    rows.append(["synthesis (floorplan)", "", "", "", "", "", "", number(sum(1 for c in start.values() if counted(c))),
                 number(sum(c["area"] for c in start.values() if counted(c)), 1)])
    for entry in flow:
        rows.append([entry["stage"], number(entry["added"]), number(entry["added_area"], 1), number(entry["removed"]),
                     number(-entry["removed_area"], 1), f"{entry['up']}/{entry['down']}/{entry['level']}",
                     number(entry["resize_area"], 1), number(entry["cells"]), number(entry["area"], 1)])
    table(["stage", "added", "area um2", "removed", "area um2", "resized up/down/same", "area um2", "cells", "cell area um2"],
          rows, "Placed cells and area stage by stage")
    for entry in flow:
        if entry["removed"]:
            print(f"removed at {entry['stage']}: " + ", ".join(f"{count} of {step}" for step, count in entry["removed_by"].most_common()))
    print()
    return stages, origin, flow, added


STEP_ORDER = [
    "synthesis", "scan swap, enable gates", "scan swap, AND", "scan stitching", "timing-driven placement", "port buffers",
    "tie cells", "repair_design, first", "repair_design, second", "clock tree, gate", "clock tree, enable gate",
    "clock tree, leaf", "clock tree, macro", "clock tree, inverter", "clock tree, roots", "clock tree, root repeaters",
    "ring clock", "clock tree stage, repair_design", "clock tree stage, setup", "clock tree stage, hold",
    "global route, repair_design", "global route, setup", "global route, hold", "global route, antenna diodes",
    "global route, antenna repeaters", "route, repair_design", "route, hold", "route, tie", "route, buffers",
    "route, antenna diodes", "route, antenna repeaters", "route, antenna loads", "taps", "fill",
]


def step_rank(step):
    for position, start in enumerate(STEP_ORDER):
        if step.startswith(start):
            return position
    return len(STEP_ORDER)


def gated_flops(stages):
    """Enable flops of synthesis that the scan swap put behind an enable gate, as plain flops."""
    swapped = stages["scan_swap"]
    return [name for name, cell in stages["floorplan"].items() if family(cell["master"]) == "edfxtp"
            and name in swapped and family(swapped[name]["master"]) not in {"edfxtp", "sedfxtp"}]


def cross_check(stages, origin, flow, added, figures):
    by_stage = {entry["stage"]: entry for entry in flow}
    resized = {entry["stage"]: entry["up"] + entry["down"] + entry["level"] for entry in flow}
    rows = []
    if figures["enable_gates"] or added["scan swap, enable gates"]:
        if not figures["enable_gates"]:
            raise Failure("scan_swap.log: no ENABLE GATES line, but the scan swap added enable gates")
        gates, flops, behind, outer, went, _ = figures["enable_gates"][0]
        rows += [
            ["enable gates (scan swap)", gates, added["scan swap, enable gates"]],
            ["AND cells of enable gates", behind, added["scan swap, AND cells of enable gates"]],
            ["flops behind enable gates", flops, len(gated_flops(stages))],
            ["RTL clock gates removed (scan swap)", went, by_stage["scan_swap"]["removed_by"]["synthesis, clock gates"]],
        ]
    copies = added["clock tree, gate copies"]
    if added["clock tree, enable gate copies"]:
        enable_copies = added["clock tree, enable gate copies"]
        copies = f"{copies + enable_copies} ({copies} of RTL gates, {enable_copies} of enable gates)"
    setup = figures["gr_setup_resized"]
    gr_setup = f"{setup[0]} ({setup[1]} up, {setup[3]} down)" if setup else "none"
    rows += [
        ["lockup latches (scan stitching)", figures["lockups"], count_prefix(stages, "global_place", "scan_lockup_")],
        ["placement repair, area um2", f"{sum(figures['td_area']):,.1f}", f"{placement_area(stages, origin):,.1f}"],
        ["port buffers", figures["inputs"] + figures["outputs"], added["port buffers"]],
        ["tie cells", figures["ties"], added["tie cells, one per load"]],
        ["repair_design buffers, first round", figures["dp_buffers"][0], added["repair_design, first round"]],
        ["repair_design buffers, second round", figures["dp_buffers"][1], added["repair_design, second round"]],
        ["detail_place resized (both rounds)", sum(figures["dp_resized"]), resized["detail_place"]],
        ["clock gate copies", figures["gate_copies"], copies],
        ["ring clock tree buffers", figures["ring_buffers"], added["ring clock tree"]],
        ["clock tree stage, repair_design buffers", figures["cts_design"], added["clock tree stage, repair_design"]],
        ["clock tree stage, setup repair buffers", figures["cts_setup_buffers"],
         count_new(stages, "cts_tree", "cts", r"load_slew\d+", lambda name: origin[name][1] == "clock tree stage, setup repair")],
        ["clock tree stage, setup repair, all new cells", "", added["clock tree stage, setup repair"]],
        ["clock tree stage, hold buffers", " + ".join(map(str, figures["cts_hold"])), added["clock tree stage, hold repair"]],
        ["clock tree stage resized (setup: up, down)",
         f"{figures['cts_design_resized']} + {figures['cts_setup_resized'][0]} ({figures['cts_setup_resized'][1]} up, "
         f"{figures['cts_setup_resized'][3]} down) + {' + '.join(map(str, figures['cts_hold_resized']))}",
         f"{resized['cts']} ({by_stage['cts']['up']} up, {by_stage['cts']['down']} down, {by_stage['cts']['level']} same)"],
        ["global route, repair_design buffers", figures["gr_design"], added["global route, repair_design"]],
        ["global route, hold buffers", " + ".join(map(str, figures["gr_hold"])), added["global route, hold repair"]],
        ["global route resized (setup: up, down)",
         f"{figures['gr_design_resized']} + {gr_setup} + {' + '.join(map(str, figures['gr_hold_resized']))}",
         f"{resized['global_route']} ({by_stage['global_route']['up']} up, {by_stage['global_route']['down']} down, "
         f"{by_stage['global_route']['level']} same)"],
        ["global route, antenna diodes", figures["gr_diodes"], added["global route, antenna diodes"]],
        ["route, repair_design buffers", figures["rt_design"], added["route, repair_design"]],
        ["route, hold buffers", figures["rt_hold"], added["route, hold repair"]],
        ["route, antenna diodes", figures["rt_diodes"], added["route, antenna diodes"]],
        ["route resized", figures["rt_resized"], resized["route"]],
    ]
    table(["step", "log", "databases"], rows, "Stage logs against the databases")


def placement_area(stages, origin):
    """Area that the timing-driven placement's repair added: its cells, less the cells it removed, plus its resizes."""
    before, after = stages["pdn"], stages["global_place"]
    area = sum(cell["area"] for name, cell in after.items() if origin.get(name, ("", ""))[1] == "timing-driven placement, repair")
    area -= sum(cell["area"] for name, cell in before.items() if name not in after and counted(cell))
    area += sum(after[name]["area"] - cell["area"] for name, cell in before.items() if name in after and counted(cell))
    return area


def count_new(stages, previous, stage, pattern, keep):
    return sum(1 for name in stages[stage] if name not in stages[previous] and re.fullmatch(pattern, name) and keep(name))


def count_prefix(stages, stage, prefix):
    return sum(1 for name in stages[stage] if name.startswith(prefix))


# PART 2: POWER BY CLASS
def power_classes(build, report):
    limits = tomllib.loads((ROOT / "signoff" / "mitre_ffe.limits.toml").read_text())
    macro_mw = limits["power"]["macro_mw"]
    rows = read_table(build / "signoff" / "full" / "power" / "instances.tsv",
                      ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    power = Counter()
    count = Counter()
    macros = 0
    macro_extra = 0.0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        watts = float(row["total_w"])
        kind = family(cell)
        if cell in macro_mw:
            group = "SRAMs, Liberty"
            macros += 1
            macro_extra += macro_mw[cell]
        elif not cell.startswith(PREFIX):
            raise Failure(f"instances.tsv: unknown cell {cell} of {name}")
        elif kind in REGISTERS:
            group = f"registers, {kind}"
        elif kind == "sdlclkp":
            copy = re.fullmatch(r"(.+)_copy\d+", name)
            if re.fullmatch(ENABLE_GATE, copy.group(1) if copy else name):
                group = "enable gate copies" if copy else "enable gates"
            else:
                group = "clock gates, copies" if copy else "clock gates, RTL"
        elif kind == "and2" and re.fullmatch(ENABLE_AND, name):
            group = "enable gates' AND cells"
        elif name.startswith("cts_"):
            group = "clock tree buffers and inverters"
        elif re.match(r"clkbuf_(leaf_)?\d+_", name) and kind == "clkbuf":
            group = "ring clock tree buffers"
        elif kind in BUFFERS:
            group = "data buffers and inverters"
            if kind.startswith("clk"):
                power["of these, clkbuf, clkinv and clkdlybuf masters"] += watts
                count["of these, clkbuf, clkinv and clkdlybuf masters"] += 1
            if kind.startswith("dly") or kind.startswith("clkdly"):
                power["of these, delay cells"] += watts
                count["of these, delay cells"] += 1
        elif kind in {"tapvpwrvgnd", "fill", "decap", "diode", "conb"}:
            group = "taps, fill, diodes and ties"
        else:
            group = "other logic"
        power[group] += watts
        count[group] += 1
    power["SRAMs, added by sign-off"] = macro_extra / 1000.0
    count["SRAMs, added by sign-off"] = macros
    groups = ["registers, sedfxtp", "registers, sdfxtp", "registers, sdfrtp", "registers, sdfstp", "registers, dlxtn",
              "clock gates, RTL", "clock gates, copies", "enable gates", "enable gate copies", "enable gates' AND cells",
              "clock tree buffers and inverters", "ring clock tree buffers",
              "data buffers and inverters", "of these, clkbuf, clkinv and clkdlybuf masters", "of these, delay cells",
              "other logic", "taps, fill, diodes and ties", "SRAMs, Liberty", "SRAMs, added by sign-off"]
    unknown = set(power) - set(groups)
    if unknown:
        raise Failure(f"power classes without a row: {sorted(unknown)}")
    total = sum(value for group, value in power.items() if not group.startswith("of these"))
    table(["class", "cells", "power mW", "share %"],
          [[group, number(count[group]), f"{1000 * power[group]:.2f}", f"{100 * power[group] / total:.1f}"] for group in groups if count[group]]
          + [["total", number(sum(v for g, v in count.items() if not g.startswith("of these"))), f"{1000 * total:.2f}", "100.0"]],
          "Power by class on the workload")
    if abs(1000 * total - report["power_mw"]) > 0.01:
        raise Failure(f"classes add to {1000 * total:.3f} mW, sign-off's power_mw is {report['power_mw']:.3f}")
    clock = power["clock gates, RTL"] + power["clock gates, copies"] + power["enable gates"] + power["enable gate copies"] \
        + power["clock tree buffers and inverters"] + power["ring clock tree buffers"]
    combinational = power["data buffers and inverters"] + power["other logic"] + power["taps, fill, diodes and ties"] \
        + power["enable gates' AND cells"]
    combinational_classes = "buffers, logic, AND cells, taps" if count["enable gates' AND cells"] else "buffers, logic, taps"
    sequential = sum(value for group, value in power.items() if group.startswith("registers"))
    table(["sign-off figure", "report mW", "classes here", "mW"], [
        ["power_mw", f"{report['power_mw']:.2f}", "all", f"{1000 * total:.2f}"],
        ["clock_power_mw", f"{report['clock_power_mw']:.2f}", "gates and trees", f"{1000 * clock:.2f}"],
        ["sequential_power_mw", f"{report['sequential_power_mw']:.2f}", "registers", f"{1000 * sequential:.2f}"],
        ["combinational_power_mw", f"{report['combinational_power_mw']:.2f}", combinational_classes, f"{1000 * combinational:.2f}"],
        ["macro_power_mw", f"{report['macro_power_mw']:.2f}", "SRAMs", f"{1000 * (power['SRAMs, Liberty'] + power['SRAMs, added by sign-off']):.2f}"],
    ], "Sign-off's power figures against the classes")
    return {row["instance"]: (row["cell"], float(row["total_w"])) for row in rows}


# PART 3: NETS THAT TOOK THE TIMING-DRIVEN PLACEMENT'S BUFFERS
def read_limits(path):
    """Pins over a limit in report_check_types -violators, by kind."""
    broken = {"slew": {}, "fanout": {}, "capacitance": {}}
    section = None
    headings = {"max slew": "slew", "max fanout": "fanout", "max capacitance": "capacitance"}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or set(text) == {"-"} or text.startswith("Pin "):
            continue
        if text in headings:
            section = headings[text]
            continue
        found = re.fullmatch(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)", text)
        if not found or section is None:
            raise Failure(f"{path.name}:{number}: unparsed line: {line}")
        pin, limit, value, slack = found.groups()
        broken[section][pin] = (float(limit), float(value), float(slack))
    return broken


def pin_key(pin):
    if pin.startswith("port:"):
        return pin[5:]
    return plain(pin)


def net_kind(net, cells):
    drivers, loads, masters = net["drivers"], net["loads"], net["load_masters"]
    pins = [load.rsplit("/", 1)[-1] for load in loads]
    if any(d in {"port:scan_en", "port:test_mode"} for d in drivers) or (pins and pins.count("SCE") * 2 >= len(pins)):
        return "scan enable"
    if any(d.startswith("port:") for d in drivers) or any(load.startswith("port:") for load in loads):
        return "port"
    if any(master.startswith("sky130_sram") for master in masters) or any(
            cells.get(d.rsplit("/", 1)[0], {}).get("type") == "BLOCK" for d in drivers):
        return "macro pin"
    if pins and (pins.count("DE") * 2 >= len(pins)):
        return "register enable"
    if "GATE" in pins and any("sdlclkp" in master for master in masters):
        return "clock gate enable"
    if any(pin in {"RESET_B", "SET_B"} for pin in pins):
        return "reset"
    if len(loads) >= HIGH_FANOUT:
        return "high fanout"
    if net["hpwl"] >= LONG_WIRE_UM:
        return "long wire"
    return "short, low fanout"


def net_module(tree, nets, pins_of):
    """The module of a net's driver, or else of its named cells, or of the nearest named cells through the logic."""
    for pin in nets[tree[0]]["drivers"]:
        if not pin.startswith("port:") and module_of(pin.rpartition("/")[0]):
            return module_of(pin.rpartition("/")[0])
    seen = set(tree)
    level = list(tree)
    for depth in range(8):
        modules = Counter()
        instances = set()
        for name in level:
            for pin in nets[name]["drivers"] + nets[name]["loads"]:
                if pin.startswith("port:"):
                    continue
                instance = pin.rpartition("/")[0]
                instances.add(instance)
                modules[module_of(instance)] += 1
        modules.pop("", None)
        if modules:
            return min(modules, key=lambda module: (-modules[module], module))
        if depth == 0 and any(pin.startswith("port:") for name in level for pin in nets[name]["drivers"] + nets[name]["loads"]):
            return "ports"
        level = []
        for instance in sorted(instances):
            for name in pins_of.get(instance, ()):
                if name not in seen and len(nets[name]["loads"]) <= 64:
                    seen.add(name)
                    level.append(name)
    return "unnamed logic"


def placement_repair(folder, stages, figures):
    before, after = stages["pdn"], stages["global_place"]
    buffers = [name for name in after if name not in before and name.startswith("rebuffer")]
    if figures["td_absent"]:
        # The placement kept the netlist, which cells_by_origin has confirmed on the databases.
        nets = read_nets(folder, "unrepaired")
        net_of_pin = {pin_key(pin): net["net"] for net in nets.values() for pin in net["drivers"] + net["loads"]}

        def nets_over(report):
            found = {}
            for kind, pins in read_limits(folder / report).items():
                if any(pin not in net_of_pin for pin in pins):
                    raise Failure(f"{report}: a pin over a {kind} limit is on no net")
                found[kind] = {net_of_pin[pin] for pin in pins}
            return found

        broken = nets_over("unrepaired_limits.rpt")
        near = nets_over("unrepaired_slew_margin.rpt")["slew"] - set().union(*broken.values())
        print("Buffered nets of the placement repair, limits broken before the repair")
        print()
        print("none")
        print()
        print(f"global_place.log has no GPL-0107 message and shows {figures['td_absent']}; "
              f"global_place.odb adds only the {len(after) - len(before)} cells of scan stitching.")
        print(f"nets over a limit in the placement without the repair: slew {len(broken['slew'])}, "
              f"load {len(broken['capacitance'])}, fanout {len(broken['fanout'])}, "
              f"any {len(set().union(*broken.values()))} of {len(nets)}, slew near the limit {len(near)}")
        print()
        return
    placed = read_nets(folder, "global_place")
    driver_of = {}
    input_of = {}
    for net in placed.values():
        for pin in net["loads"]:
            instance, _, port = pin.rpartition("/")
            if instance in after and port == "A":
                input_of.setdefault(instance, net["net"])
        for pin in net["drivers"]:
            driver_of[net["net"]] = pin

    # Each buffer is traced back through the buffers before it to the pin that drove its net.
    buffer_set = set(buffers)
    root_of = {}
    for name in buffers:
        seen = set()
        current = name
        while current in buffer_set:
            if current in seen:
                raise Failure(f"loop of buffers at {current}")
            seen.add(current)
            net = input_of.get(current)
            if net is None or net not in driver_of:
                raise Failure(f"{current}: input without a driver")
            pin = driver_of[net]
            current = pin.rpartition("/")[0] if not pin.startswith("port:") else pin
        root_of[name] = pin

    # The same nets in the placement without the repair, found by their driver. A synthesis inverter
    # that the repair removed joins the nets on both sides of it.
    unrepaired = read_nets(folder, "unrepaired")
    cells = read_cells(folder, "unrepaired")
    removed = {name for name in before if name not in after and counted(before[name])}
    net_of_driver = {}
    net_of_pin = {}
    pins_of = defaultdict(list)
    for net in unrepaired.values():
        for pin in net["drivers"]:
            net_of_driver[pin] = net["net"]
        for pin in net["drivers"] + net["loads"]:
            net_of_pin[pin_key(pin)] = net["net"]
            if not pin.startswith("port:"):
                pins_of[pin.rpartition("/")[0]].append(net["net"])
    broken = read_limits(folder / "unrepaired_limits.rpt")
    broken_nets = {kind: defaultdict(list) for kind in broken}
    for kind, pins in broken.items():
        for pin, values in pins.items():
            if pin not in net_of_pin:
                raise Failure(f"unrepaired_limits.rpt: pin {pin} is on no net")
            broken_nets[kind][net_of_pin[pin]].append(values)
    near_nets = set()
    for pin in read_limits(folder / "unrepaired_slew_margin.rpt")["slew"]:
        if pin not in net_of_pin:
            raise Failure(f"unrepaired_slew_margin.rpt: pin {pin} is on no net")
        near_nets.add(net_of_pin[pin])
    cells_plain = {plain(name): cell for name, cell in cells.items()}
    slow_inputs = defaultdict(int)
    for pin in broken["slew"]:
        instance, _, port = pin.rpartition("/")
        slow_inputs[instance] += 1

    fields = ["nets", "buffers", "slew", "inherited", "capacitance", "fanout", "any", "any_buffers", "near"]
    groups = defaultdict(lambda: dict.fromkeys(fields, 0))
    by_root = Counter(root_of.values())
    for root, count in by_root.items():
        if root not in net_of_driver:
            raise Failure(f"driver {root} of a buffered net drives nothing in the placement without the repair")
        tree = [net_of_driver[root]]
        position = 0
        while position < len(tree):
            for load in unrepaired[tree[position]]["loads"]:
                instance = load.rpartition("/")[0]
                if instance in removed:
                    for pin in (f"{instance}/Y", f"{instance}/X"):
                        if pin in net_of_driver:
                            tree.append(net_of_driver[pin])
            position += 1
        merged = dict(unrepaired[tree[0]])
        kept = [(load, master) for name in tree for load, master in zip(unrepaired[name]["loads"], unrepaired[name]["load_masters"])
                if load.rpartition("/")[0] not in removed]
        merged["loads"] = [load for load, _ in kept]
        merged["load_masters"] = [master for _, master in kept]
        kind = net_kind(merged, cells)
        module = net_module(tree, unrepaired, pins_of)
        flags = {limit: any(name in broken_nets[limit] for name in tree) for limit in broken_nets}
        # A slew over the limit that the driver's own input already had is carried, not made, here.
        driver = plain(root.rpartition("/")[0]) if not root.startswith("port:") else ""
        own_output = 1 if plain(root) in broken["slew"] else 0
        combinational = driver in cells_plain and family(cells_plain[driver]["master"]) not in REGISTERS \
            and cells_plain[driver]["type"] != "BLOCK"
        flags["inherited"] = flags["slew"] and combinational and slow_inputs.get(driver, 0) > own_output
        flags["near"] = not (flags["slew"] or flags["capacitance"] or flags["fanout"]) and any(name in near_nets for name in tree)
        for key in ((module, "all"), ("all", kind), ("all", "all")):
            group = groups[key]
            group["nets"] += 1
            group["buffers"] += count
            for limit in ("slew", "inherited", "capacitance", "fanout", "near"):
                group[limit] += bool(flags[limit])
            over = bool(flags["slew"] or flags["capacitance"] or flags["fanout"])
            group["any"] += over
            group["any_buffers"] += count if over else 0

    def rows_for(keys):
        rows = []
        for first, second in keys:
            group = groups[(first, second)]
            rows.append([first if first != "all" else second] + [number(group[field]) for field in fields]
                        + [number(group["nets"] - group["any"] - group["near"])])
        return rows

    headings = ["group", "nets", "buffers", "slew", "slew carried", "load", "fanout", "any limit", "their buffers", "slew near", "none"]
    modules = sorted((key for key in groups if key[1] == "all" and key[0] != "all"), key=lambda key: -groups[key]["buffers"])
    kinds = sorted((key for key in groups if key[0] == "all" and key[1] != "all"), key=lambda key: -groups[key]["buffers"])
    table(headings, rows_for(modules) + rows_for([("all", "all")]), "Buffered nets by module, limits broken before the repair")
    table(headings, rows_for(kinds) + rows_for([("all", "all")]), "Buffered nets by kind, limits broken before the repair")
    totals = {kind: len(nets) for kind, nets in broken_nets.items()}
    print(f"buffers {len(buffers)} on {len(by_root)} nets; nets over a limit in the placement without the repair: "
          f"slew {totals['slew']}, load {totals['capacitance']}, fanout {totals['fanout']}, "
          f"any {len(set().union(*[set(n) for n in broken_nets.values()]))} of {len(unrepaired)}")
    print()


# PART 4: ENABLE FLOPS
def read_activity(path):
    """Toggle rate and duty by pin; the file ends with the commands that apply them."""
    activity = {}
    lines = path.read_text().splitlines()
    end = next((i for i, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    for number, line in enumerate(lines[:end], 1):
        found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not found:
            raise Failure(f"{path.name}:{number}: unparsed line: {line}")
        key = found.group(1).replace("\\", "")
        activity[key] = (float(found.group(2)), float(found.group(3)))
    if any(line.startswith('set "::so::activity(') for line in lines[end:]):
        raise Failure(f"{path.name}: activity set after line {end}")
    if not activity:
        raise Failure(f"{path.name}: no activity")
    return activity


def enable_flops(build, folder, power):
    activity = read_activity(build / "signoff" / "full" / "activity" / "activity.tcl")
    roots = {plain(row["instance"]): row["clock"] for row in read_table(folder / "clock_roots.tsv", ["instance", "clock"])}
    groups = defaultdict(lambda: {"count": 0, "power": 0.0, "duty": 0.0, "running": 0.0})
    for instance, (cell, watts) in power.items():
        if family(cell) != "sedfxtp":
            continue
        dotted = instance.replace("/", ".")
        for pin in ("DE", "CLK"):
            if f"{dotted}.{pin}" not in activity:
                raise Failure(f"activity.tcl has no {dotted}.{pin}")
        if roots.get(instance) not in activity:
            raise Failure(f"{instance}: no clock port, or no activity on it")
        duty = activity[f"{dotted}.DE"][1]
        running = activity[f"{dotted}.CLK"][0] / activity[roots[instance]][0]
        for module in (instance.split("/")[0], "all"):
            group = groups[module]
            group["count"] += 1
            group["power"] += watts
            group["duty"] += watts * duty
            group["running"] += watts * running
    rows = []
    for module in sorted((m for m in groups if m != "all"), key=lambda m: -groups[m]["power"]) + ["all"]:
        group = groups[module]
        rows.append([module, number(group["count"]), f"{1000 * group['power']:.2f}", f"{1e6 * group['power'] / group['count']:.2f}",
                     f"{100 * group['duty'] / group['power']:.2f}", f"{100 * group['running'] / group['power']:.1f}"])
    table(["module", "registers", "power mW", "uW each", "enable duty %", "clock running %"], rows,
          "Enable registers (sedfxtp) by module, duty and clock share weighted by power")


# PART 5: FLOPS BEHIND ENABLE GATES
def read_enable_gates(path):
    """Flop count and RTL gate of each enable gate, in the order of their numbers, and the RTL gates removed."""
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(r"enable\s+flops", lines[0].strip()):
        raise Failure(f"{path.name}: no header")
    gates = []
    removed = []
    for number, line in enumerate(lines[1:], 2):
        gone = re.fullmatch(r"removed (\S+)", line.strip())
        found = re.fullmatch(r"(\S+)\s+(\d+)(?: (\S+))?", line.rstrip())
        if gone:
            removed.append(gone.group(1))
        elif found:
            gates.append((found.group(1), int(found.group(2)), found.group(3) or ""))
        else:
            raise Failure(f"{path.name}:{number}: unparsed line: {line}")
    return gates, removed


def gated_flops_by_module(build, stages, power):
    gates, removed = read_enable_gates(build / "flow" / "scan_swap" / "enable_gates.rpt")
    swapped, final = stages["scan_swap"], stages["route"]
    new = [plain(name) for name in swapped if name not in stages["floorplan"]]
    numbers = {int(found.group(2)) for found in (re.fullmatch(ENABLE_GATE, name) for name in new) if found}
    ands = {int(found.group(2)) for found in (re.fullmatch(ENABLE_AND, name) for name in new) if found}
    flops = gated_flops(stages)

    # The report lists the gates in the order of their numbers, and a gate behind an RTL gate has an AND cell.
    if sorted(numbers) != list(range(len(gates))):
        raise Failure(f"enable_gates.rpt lists {len(gates)} gates, the scan swap numbered {len(numbers)}")
    if ands != {k for k, (_, _, outer) in enumerate(gates) if outer}:
        raise Failure("enable_gates.rpt: the gates behind RTL gates are not those with an AND cell")
    if sum(count for _, count, _ in gates) != len(flops):
        raise Failure(f"enable_gates.rpt counts {sum(count for _, count, _ in gates)} flops, the databases {len(flops)}")
    if len(removed) != sum(1 for name in stages["floorplan"] if name not in swapped):
        raise Failure(f"enable_gates.rpt removes {len(removed)} RTL gates, the databases another number")

    groups = defaultdict(lambda: {"gates": 0, "copies": 0, "ands": 0, "flops": 0, "flop_power": 0.0, "gate_power": 0.0})

    def watts(name):
        if name not in power:
            raise Failure(f"instances.tsv has no {name}")
        return power[name][1]

    for name in flops:
        for module in (module_of(name), "all"):
            groups[module]["flops"] += 1
            groups[module]["flop_power"] += watts(plain(name))
    for name in map(plain, final):
        copy = re.fullmatch(r"(.+)_copy\d+", name)
        if re.fullmatch(ENABLE_GATE, name):
            kind = "gates"
        elif copy and re.fullmatch(ENABLE_GATE, copy.group(1)):
            kind = "copies"
        elif re.fullmatch(ENABLE_AND, name):
            kind = "ands"
        else:
            continue
        for module in (module_of(name), "all"):
            groups[module][kind] += 1
            groups[module]["gate_power"] += watts(name)
    rows = []
    for module in sorted((m for m in groups if m != "all"), key=lambda m: -groups[m]["flop_power"]) + ["all"]:
        group = groups[module]
        each = f"{1e6 * group['flop_power'] / group['flops']:.2f}" if group["flops"] else ""
        rows.append([module, number(group["gates"]), number(group["copies"]), number(group["flops"]),
                     f"{1000 * group['flop_power']:.2f}", each, f"{1000 * group['gate_power']:.2f}"])
    table(["module", "enable gates", "gate copies", "flops", "flops mW", "uW each", "gates, copies, ANDs mW"], rows,
          "Flops behind enable gates by module, with the power of their gates")


def main():
    build, folder = folders()
    report = json.loads((build / "signoff" / "full" / "report.json").read_text())["figures"]
    figures = log_figures(build / "flow" / "logs")
    stages, origin, flow, added = cells_by_origin(folder, figures, report)
    cross_check(stages, origin, flow, added, figures)
    power = power_classes(build, report)
    placement_repair(folder, stages, figures)
    if any(family(cell) == "sedfxtp" for cell, _ in power.values()):
        enable_flops(build, folder, power)
    if added["scan swap, enable gates"]:
        gated_flops_by_module(build, stages, power)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"BREAKDOWN FAILED: {error}", file=sys.stderr)
        sys.exit(1)
