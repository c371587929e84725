#!/usr/bin/env python3
"""Draw a congestion map of a global route: the guides across each gcell edge over its adjusted tracks.

Usage: trial_map.py ROUTE.guide PLACED.def CONGESTION.rpt OUT.png

A guide rectangle that spans gcells along its layer's direction takes one track on each gcell edge that
it crosses. An edge's capacity is the gcell's width over the layer's pitch, less the share that the
flow's global route holds back (met1 0.45, met2 0.35, met3 0.15, met4 0.10), summed over the layers
of its direction. A gcell is coloured by the larger of the use of its east edge (met1 and met3) and of
its north edge (met2 and met4): dark blue under 50%, then green, yellow and orange up to
100%, red above. Macros are drawn as grey outlines, and the gcell edges that the route's congestion
report lists over the adjusted capacity as magenta points. The map is an estimate from the guides, not
the router's own count; the report's edges are the router's.
"""
import re
import struct
import sys
import zlib

import numpy as np

LAYERS = {"met1": ("h", 0.34, 0.45), "met2": ("v", 0.46, 0.35), "met3": ("h", 0.68, 0.15), "met4": ("v", 0.92, 0.10)}
SCALE = 3


def read_def(path):
    units = 1000.0
    die = None
    macros = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and "sky130_sram_" in line:
                match = re.search(r"- \S+ (sky130_sram_\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise SystemExit(f"trial_map: unparsed macro line: {line.strip()}")
                name, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
                width, height = (683.1, 416.54) if "2kbyte" in name else (479.78, 397.5)
                if orient in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                macros.append((x / units, y / units, x / units + width, y / units + height))
    if die is None:
        raise SystemExit("trial_map: no DIEAREA in the DEF")
    return die, macros


def read_guides(path):
    rects = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 5 and parts[4] in LAYERS:
                rects.append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
    if not rects:
        raise SystemExit("trial_map: no guides read")
    return rects


def congestion_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                x0, y0, x1, y1 = (float(v) for v in match.groups())
                points.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return points


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    guide_path, def_path, report_path, png_path = sys.argv[1:]
    die, macros = read_def(def_path)
    rects = read_guides(guide_path)
    units = 1000.0
    gcell = min(min(r[2] - r[0], r[3] - r[1]) for r in rects) / units
    nx = int(np.ceil((die[2] - die[0]) / gcell))
    ny = int(np.ceil((die[3] - die[1]) / gcell))
    # A guide that spans gcells along its layer's direction crosses the edges between them; each
    # crossing takes a track of that edge, as the router counts it.
    use = {"h": np.zeros((ny, nx)), "v": np.zeros((ny, nx))}
    capacity = {"h": 0.0, "v": 0.0}
    for layer, (direction, pitch, adjustment) in LAYERS.items():
        capacity[direction] += gcell / pitch * (1.0 - adjustment)
    for x0, y0, x1, y1, layer in rects:
        direction = LAYERS[layer][0]
        i0 = max(0, int((x0 / units - die[0]) / gcell + 0.01))
        i1 = min(nx, int(np.ceil((x1 / units - die[0]) / gcell - 0.01)))
        j0 = max(0, int((y0 / units - die[1]) / gcell + 0.01))
        j1 = min(ny, int(np.ceil((y1 / units - die[1]) / gcell - 0.01)))
        if direction == "h" and i1 - i0 > 1:
            use["h"][j0:j1, i0:i1 - 1] += 1
        elif direction == "v" and j1 - j0 > 1:
            use["v"][j0:j1 - 1, i0:i1] += 1
    ratio = np.maximum(use["h"] / capacity["h"], use["v"] / capacity["v"])

    colours = np.zeros((ny, nx, 3))
    stops = [(0.0, (10, 20, 80)), (0.5, (10, 20, 80)), (0.6, (30, 160, 60)), (0.8, (230, 220, 40)), (1.0, (240, 140, 30))]
    for k in range(len(stops) - 1):
        (a, ca), (b, cb) = stops[k], stops[k + 1]
        inside = (ratio >= a) & (ratio < b)
        t = ((ratio - a) / (b - a))[..., None]
        colours[inside] = (np.array(ca) + (np.array(cb) - np.array(ca)) * t)[inside]
    colours[ratio >= 1.0] = (220, 20, 20)
    image = np.repeat(np.repeat(colours, SCALE, axis=0), SCALE, axis=1)

    def to_pixel(x, y):
        return int((x - die[0]) / gcell * SCALE), int((y - die[1]) / gcell * SCALE)

    for x0, y0, x1, y1 in macros:
        px0, py0 = to_pixel(x0, y0)
        px1, py1 = to_pixel(x1, y1)
        image[py0:py1, px0:px0 + 2] = image[py0:py1, px1 - 2:px1] = (170, 170, 170)
        image[py0:py0 + 2, px0:px1] = image[py1 - 2:py1, px0:px1] = (170, 170, 170)
    points = congestion_points(report_path)
    for x, y in points:
        px, py = to_pixel(x, y)
        image[max(0, py - 2):py + 3, max(0, px - 2):px + 3] = (230, 0, 230)
    write_png(png_path, image[::-1])
    print(f"MAP gcell {gcell:.2f} um, {nx} x {ny} gcells; gcells with an edge used over 80%: {int((ratio >= 0.8).sum())}, "
          f"over 100%: {int((ratio >= 1.0).sum())}; the report's edges over the adjusted capacity: {len(points)}")


main()
