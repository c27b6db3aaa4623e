#!/usr/bin/env python3
"""Census of a detailed router's violation report.

  drc_census.py REPORT CENSUS [MARKERS] [BIN_UM]

Counts the markers of REPORT (detailed_route -output_drc) by type, by layer,
by BIN_UM x BIN_UM region (20 um unless given) and by source object class
(signal net, supply net, instance or block pin, obstruction). Writes the
tables to CENSUS and, if MARKERS is given, one line per marker in the shape
format of flow/common/picture.py ("marker x0 y0 x1 y1" in nm), to be drawn
over a layout picture. Fails on a line that it cannot read, and on an empty
report, since a clean route leaves no report to count.
"""

import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s*srcs:(.*)$")
BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$")
SUPPLIES = {"VDD", "VSS"}


def source_class(src):
    kind, _, name = src.partition(":")
    if kind == "net":
        return "supply net" if name in SUPPLIES else "signal net"
    if kind == "inst":
        return "instance"
    if kind == "iterm":
        return "instance pin"
    if kind == "bterm":
        return "block pin"
    if kind in ("obs", "blockage"):
        return "obstruction"
    return kind or "none"


def read(path):
    markers = []
    current = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            m = TYPE.match(line)
            if m:
                current = {"type": m.group(1).strip(), "srcs": []}
                continue
            m = SRCS.match(line)
            if m and current is not None:
                current["srcs"] = m.group(1).split()
                continue
            m = BBOX.match(line)
            if m and current is not None:
                x0, y0, x1, y1 = (float(v) for v in m.group(1, 2, 3, 4))
                current.update(box=(x0, y0, x1, y1), layer=m.group(5))
                markers.append(current)
                current = None
                continue
            raise SystemExit(f"drc_census.py: FAIL: {path} line {number} unread: {line!r}")
    if current is not None:
        raise SystemExit(f"drc_census.py: FAIL: {path} ends inside a marker")
    return markers


def table(title, counter, total, limit=None, ordered=False):
    lines = [title, "-" * len(title)]
    items = sorted(counter.items(), key=lambda kv: float(kv[0].split()[1].split("-")[0])) if ordered \
        else counter.most_common(limit)
    for key, n in items:
        lines.append(f"{str(key):<40} {n:>8} {100.0 * n / total:6.1f}%")
    lines.append("")
    return lines


def main(argv):
    if len(argv) not in (3, 4, 5):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    report, census = argv[1], argv[2]
    markers_file = argv[3] if len(argv) > 3 else None
    size = float(argv[4]) if len(argv) > 4 else 20.0
    markers = read(report)
    if not markers:
        print(f"drc_census.py: FAIL: no marker in {report}", file=sys.stderr)
        return 1
    total = len(markers)
    by_type = collections.Counter(m["type"] for m in markers)
    by_layer = collections.Counter(m["layer"] for m in markers)
    by_type_layer = collections.Counter(f"{m['type']} on {m['layer']}" for m in markers)
    by_region = collections.Counter()
    by_column = collections.Counter()
    by_row = collections.Counter()
    by_source = collections.Counter()
    for m in markers:
        x = (m["box"][0] + m["box"][2]) / 2
        y = (m["box"][1] + m["box"][3]) / 2
        i, j = int(x // size), int(y // size)
        by_region[f"x {i * size:.0f}-{(i + 1) * size:.0f}, y {j * size:.0f}-{(j + 1) * size:.0f}"] += 1
        by_column[f"x {i * size:5.0f}-{(i + 1) * size:.0f}"] += 1
        by_row[f"y {j * size:5.0f}-{(j + 1) * size:.0f}"] += 1
        classes = sorted({source_class(s) for s in m["srcs"]}) or ["none"]
        by_source[" + ".join(classes)] += 1
    lines = [f"{report}: {total} markers", ""]
    lines += table("by type", by_type, total)
    lines += table("by layer", by_layer, total)
    lines += table("by type and layer", by_type_layer, total, 20)
    lines += table("by source objects", by_source, total)
    lines += table(f"by {size:.0f} um region, the 30 fullest", by_region, total, 30)
    lines += table(f"by {size:.0f} um column (x)", by_column, total, ordered=True)
    lines += table(f"by {size:.0f} um row (y)", by_row, total, ordered=True)
    with open(census, "w") as f:
        f.write("\n".join(lines))
    if markers_file:
        with open(markers_file, "w") as f:
            for m in markers:
                x0, y0, x1, y1 = (round(v * 1000) for v in m["box"])
                # Markers are drawn at least 1 um wide to be seen at the die's scale
                cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
                f.write(f"marker {min(x0, cx - 500)} {min(y0, cy - 500)} {max(x1, cx + 500)} {max(y1, cy + 500)}\n")
    print(f"{report}: {total} markers; census in {census}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
