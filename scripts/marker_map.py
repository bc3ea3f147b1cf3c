#!/usr/bin/env python3
# ==============================================================================
# marker_map.py
# Where the detailed router's markers lie: counts by bin, class and layer, and
# a density picture of the die
# ==============================================================================
# Usage: marker_map.py REPORT OUT_PREFIX [--bin UM] [--die W H]
#   REPORT      a marker file of the detailed router (detailed_route
#               -output_drc, or one of its -drc_report_iter_step copies)
#   OUT_PREFIX  writes OUT_PREFIX.txt (tables) and OUT_PREFIX.png (picture)
# A diagnostic: it judges nothing. It stops with an error on a missing or
# empty file, on a line it cannot read, and when the number of markers and
# of marker boxes differ, so a report it does not understand never reads as
# a clean one.
# The picture has one pixel square per bin (scaled up), white for none and
# dark red for the fullest bin, with the macro-free die as the frame. It is
# written with zlib alone, so the script needs no imaging package.

import argparse
import collections
import re
import struct
import sys
import zlib

TYPE_RE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
BOX_RE = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
# Lines that belong to a marker but carry nothing counted here.
KNOWN_RE = re.compile(r"^\s*(srcs:|congestion information:|comment:|$)")


def fail(message):
    sys.stderr.write("marker_map: " + message + "\n")
    sys.exit(1)


def read_markers(path):
    try:
        handle = open(path)
    except OSError as err:
        fail(f"cannot open {path}: {err}")
    markers = []
    kind = None
    types = 0
    with handle:
        for number, line in enumerate(handle, 1):
            match = TYPE_RE.match(line)
            if match:
                if kind is not None:
                    fail(f"{path}:{number}: a marker without a box before it")
                kind = match.group(1)
                types += 1
                continue
            match = BOX_RE.match(line)
            if match:
                if kind is None:
                    fail(f"{path}:{number}: a box without a marker type")
                x1, y1, x2, y2 = (float(match.group(i)) for i in range(1, 5))
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            if KNOWN_RE.match(line):
                continue
            fail(f"{path}:{number}: line not understood: {line.rstrip()[:80]}")
    if kind is not None:
        fail(f"{path}: the last marker has no box")
    if types == 0:
        fail(f"{path}: no marker in the file (an empty report is not read as clean here)")
    if types != len(markers):
        fail(f"{path}: {types} markers but {len(markers)} boxes")
    return markers


def write_png(path, width, height, rows):
    """rows: height lists of width (r, g, b) tuples, top row first."""
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in rows)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as out:
        out.write(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("out_prefix")
    parser.add_argument("--bin", type=float, default=5.0)
    parser.add_argument("--die", type=float, nargs=2, default=(397.44, 200.88))
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    markers = read_markers(args.report)
    die_w, die_h = args.die
    nx = int(die_w // args.bin) + 1
    ny = int(die_h // args.bin) + 1
    bins = collections.Counter()
    classes = collections.Counter()
    for kind, layer, x, y in markers:
        if not (0 <= x <= die_w and 0 <= y <= die_h):
            fail(f"marker at ({x:.2f}, {y:.2f}) lies outside the die {die_w} x {die_h}")
        bins[(int(x // args.bin), int(y // args.bin))] += 1
        classes[(kind, layer)] += 1

    # Bands of 20 um, for the table.
    band = collections.Counter()
    for kind, layer, x, y in markers:
        band[(int(x // 20) * 20, int(y // 20) * 20)] += 1

    with open(args.out_prefix + ".txt", "w") as out:
        out.write(f"report {args.report}\n")
        out.write(f"markers {len(markers)}\n")
        out.write(f"bins of {args.bin:g} um with a marker: {len(bins)} of {nx * ny}\n")
        top = band.most_common(15)
        share = sum(c for _, c in top) / len(markers)
        out.write(f"fullest 20 um squares (lower-left corner, markers); these 15 hold {share:.1%}:\n")
        for (x, y), count in top:
            out.write(f"  x {x:3d}-{x + 20:3d}  y {y:3d}-{y + 20:3d}  {count:7d}\n")
        out.write("classes by layer:\n")
        for (kind, layer), count in classes.most_common():
            out.write(f"  {kind:32s} {layer:4s} {count:7d}\n")
        # Columns and rows of 20 um, so that a band shows.
        out.write("markers by 20 um column (x):\n  ")
        cols = collections.Counter()
        rows_c = collections.Counter()
        for (x, y), count in band.items():
            cols[x] += count
            rows_c[y] += count
        out.write(" ".join(f"{x}:{cols[x]}" for x in sorted(cols)) + "\n")
        out.write("markers by 20 um row (y):\n  ")
        out.write(" ".join(f"{y}:{rows_c[y]}" for y in sorted(rows_c)) + "\n")

    peak = max(bins.values())
    rows = []
    for j in range(ny - 1, -1, -1):
        row = []
        for i in range(nx):
            level = bins.get((i, j), 0) / peak
            if level == 0:
                pixel = (255, 255, 255)
            else:
                # white -> yellow -> dark red
                level = level ** 0.5
                pixel = (255 - int(115 * level), int(230 * (1 - level)), int(60 * (1 - level)))
            row.extend([pixel] * args.scale)
        rows.extend([row] * args.scale)
    write_png(args.out_prefix + ".png", nx * args.scale, ny * args.scale, rows)
    print(f"marker_map: {len(markers)} markers; fullest {args.bin:g} um bin {peak}; "
          f"{args.out_prefix}.txt and .png written")


if __name__ == "__main__":
    main()
