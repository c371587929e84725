#!/usr/bin/env python3
"""Group a trial's near-critical registers (report_failing_paths -format tsv) by class.

Usage: trial_paths.py NEAR_PATHS.tsv

A register's class is its unit: its hierarchical name with the bit, lane and row indices taken out and
the last level (the register itself) dropped. For each class the count of registers with less than
0.5 ns of slack at ss, the worst slack, and the worst path's logic, buffer and wire delay, clock skew
and length.
"""
import csv
import re
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    needed = {"register", "slack", "logic", "buffer", "wire", "skew", "length", "start_register"}
    if rows and not needed <= set(rows[0]):
        raise SystemExit(f"trial_paths: columns missing: {sorted(needed - set(rows[0]))}")
    classes = {}
    for row in rows:
        unit = re.sub(r"\[\d+\]", "[]", row["register"])
        unit = unit.rsplit("/", 1)[0] if "/" in unit else "(top)"
        classes.setdefault(unit, []).append(row)
    print(f"PATHS {len(rows)} registers under 0.5 ns of slack at ss, in {len(classes)} classes")
    print(f"{'class':44s} {'count':>5s} {'slack':>7s} {'logic':>7s} {'buffer':>7s} {'wire':>6s} {'skew':>6s} {'length':>7s}  start")
    for unit, members in sorted(classes.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        worst = min(members, key=lambda r: float(r["slack"]))
        start = re.sub(r"\[\d+\]", "[]", worst["start_register"])
        print(f"{unit:44s} {len(members):5d} {float(worst['slack']) / 1000:7.3f} {float(worst['logic']) / 1000:7.3f} "
              f"{float(worst['buffer']) / 1000:7.3f} {float(worst['wire']) / 1000:6.3f} {float(worst['skew']) / 1000:6.3f} "
              f"{float(worst['length']):7.0f}  {start}")


main()
