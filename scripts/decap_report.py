#!/usr/bin/env python3
# ============================================================================
# decap_report.py    decap and filler share of the row whitespace
# ============================================================================

import argparse
import bisect
import os
import re
import sys
import time

DECAP = re.compile(r"DECAP")
FILLER = re.compile(r"FILLER")


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import SWAPPED, CheckError, footprints, read_def, read_lef  # noqa: E402


# ============================================================================
# Rows
# ============================================================================

def row_spans(layout, sites):
    spans = {}
    for words in layout["rows"]:
        text = " ".join(words)
        if len(words) < 7:
            raise CheckError(f"cannot read the row: {text}")
        site, x, y = words[2], int(words[3]), int(words[4])
        count_x = count_y = 1
        step_x = step_y = 0
        rest = words[6:-1]
        if rest[:1] == ["DO"]:
            if len(rest) < 4 or rest[2] != "BY":
                raise CheckError(f"cannot read the row: {text}")
            count_x, count_y = int(rest[1]), int(rest[3])
            rest = rest[4:]
            if rest[:1] == ["STEP"]:
                step_x, step_y = int(rest[1]), int(rest[2])
                rest = rest[3:]
        if rest and rest[0] != "+":
            raise CheckError(f"cannot read the row: {text}")
        if words[5] in SWAPPED:
            raise CheckError(f"row on its side ({words[5]}): {text}")
        if sites.get(site) is None:
            raise CheckError(f"site {site} not in the LEF files")

        # The LEF site gives the height, the step may stand in for the width.
        width = round(sites[site][0] * layout["dbu"]) or step_x
        height = round(sites[site][1] * layout["dbu"])
        length = (count_x - 1) * step_x + width
        for index in range(count_y):
            spans.setdefault((y + index * step_y, height), []).append((x, x + length))

    rows = []
    for (y, height), pieces in sorted(spans.items()):
        pieces.sort()
        merged = [list(pieces[0])]
        for start, end in pieces[1:]:
            if start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        rows.append((y, height, merged))
    for lower, upper in zip(rows, rows[1:]):
        if upper[0] < lower[0] + lower[1]:
            raise CheckError(f"rows at y {lower[0]} and {upper[0]} overlap")
    return rows


def area_in_rows(component, rows, row_ys, tallest):
    x0, y0 = component["x"], component["y"]
    x1, y1 = x0 + component["width"], y0 + component["height"]
    area = 0
    index = bisect.bisect_left(row_ys, y0 - tallest)
    while index < len(rows) and rows[index][0] < y1:
        y, height, pieces = rows[index]
        overlap_y = min(y1, y + height) - max(y0, y)
        if overlap_y > 0:
            for start, end in pieces:
                overlap_x = min(x1, end) - max(x0, start)
                if overlap_x > 0:
                    area += overlap_x * overlap_y
        index += 1
    return area


def clipped(component, box):
    overlap_x = min(component["x"] + component["width"], box[2]) - max(component["x"], box[0])
    overlap_y = min(component["y"] + component["height"], box[3]) - max(component["y"], box[1])
    return overlap_x * overlap_y if overlap_x > 0 and overlap_y > 0 else 0


# ============================================================================
# Report
# ============================================================================

def parse_arguments():
    class Parser(argparse.ArgumentParser):
        def error(self, message):
            print(f"decap_report: FAIL (arguments: {message})")
            sys.exit(1)

    parser = Parser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min-share", type=float, default=0.3333)
    parser.add_argument("--tolerance", type=float, default=0.01, help="row whitespace against fill")
    parser.add_argument("--tiles", default="4x3", help="COLUMNSxROWS, 0x0 for none")
    return parser.parse_args()


def run(arguments):
    started = time.monotonic()
    failures = []
    tiles = re.fullmatch(r"(\d+)x(\d+)", arguments.tiles)
    if not tiles:
        raise CheckError(f"--tiles {arguments.tiles} is not COLUMNSxROWS")
    macros, sites = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    footprints(layout, macros)
    rows = row_spans(layout, sites)
    if not rows:
        raise CheckError("no ROW statements")
    scale = layout["dbu"] ** 2

    # sort decaps, fillers and the rest
    decaps = []
    fillers = []
    others = []
    for component in layout["components"]:
        if DECAP.match(component["master"]):
            decaps.append(component)
        elif FILLER.match(component["master"]):
            fillers.append(component)
        else:
            others.append(component)
    by_master = {}
    for component in decaps:
        count, area = by_master.get(component["master"], (0, 0))
        by_master[component["master"]] = (count + 1, area + component["width"] * component["height"])
    decap_area = sum(area for _, area in by_master.values())
    filler_area = sum(component["width"] * component["height"] for component in fillers)
    whitespace = decap_area + filler_area

    # row area left by cells, taps, spares and macros
    row_ys = [row[0] for row in rows]
    tallest = max(row[1] for row in rows)
    row_area = sum(height * (end - start) for _, height, pieces in rows for start, end in pieces)
    taken = sum(area_in_rows(component, rows, row_ys, tallest) for component in others)
    left = row_area - taken

    print(f"def                 {arguments.def_file}")
    print(f"components          {len(layout['components'])}")
    print(f"rows                {len(layout['rows'])} statements, {len(rows)} distinct y")
    print()
    print(f"{'decap master':<24} {'count':>8} {'area um2':>12}")
    for master, (count, area) in sorted(by_master.items()):
        print(f"{master:<24} {count:>8} {area / scale:>12.2f}")
    print(f"{'all decaps':<24} {len(decaps):>8} {decap_area / scale:>12.2f}")
    print(f"{'fillers':<24} {len(fillers):>8} {filler_area / scale:>12.2f}")
    print()
    print(f"row area            {row_area / scale:12.2f} um2")
    print(f"cells in rows       {taken / scale:12.2f} um2  ({len(others)} components)")
    print(f"row whitespace      {left / scale:12.2f} um2")
    print(f"decap + filler      {whitespace / scale:12.2f} um2")
    if left > 0:
        difference = (whitespace - left) / left
        print(f"difference          {difference * 100:12.2f} %  (limit {arguments.tolerance * 100:.2f} %)")
        if abs(difference) > arguments.tolerance:
            failures.append(f"fill covers {whitespace / scale:.2f} of {left / scale:.2f} um2 row whitespace")
    else:
        failures.append("no row whitespace")
    share = decap_area / whitespace if whitespace else 0.0
    print(f"decap share         {share:12.4f}  (minimum {arguments.min_share:.4f})")
    if not decaps:
        failures.append("no decaps")
    if share < arguments.min_share:
        failures.append(f"decap share {share:.4f} < {arguments.min_share:.4f}")

    # decap share per tile
    columns, lines = int(tiles.group(1)), int(tiles.group(2))
    if columns and lines and whitespace:
        left_edge = min(pieces[0][0] for _, _, pieces in rows)
        right_edge = max(pieces[-1][1] for _, _, pieces in rows)
        bottom, top = rows[0][0], rows[-1][0] + rows[-1][1]
        width = (right_edge - left_edge) / columns
        height = (top - bottom) / lines
        print()
        print(f"decap share in {columns} x {lines} tiles of {width / layout['dbu']:.1f} x "
              f"{height / layout['dbu']:.1f} um, top row first")
        areas = {}
        for kind, group in (("decap", decaps), ("filler", fillers)):
            for component in group:
                first = max(0, int((component["x"] - left_edge) // width))
                last = min(columns - 1, int((component["x"] + component["width"] - left_edge) // width))
                low = max(0, int((component["y"] - bottom) // height))
                high = min(lines - 1, int((component["y"] + component["height"] - bottom) // height))
                for column in range(first, last + 1):
                    for line in range(low, high + 1):
                        box = (left_edge + column * width, bottom + line * height,
                               left_edge + (column + 1) * width, bottom + (line + 1) * height)
                        key = (kind, column, line)
                        areas[key] = areas.get(key, 0) + clipped(component, box)
        for line in reversed(range(lines)):
            shares = []
            for column in range(columns):
                tile_decap = areas.get(("decap", column, line), 0)
                tile_total = tile_decap + areas.get(("filler", column, line), 0)
                shares.append(f"{tile_decap / tile_total:6.3f}" if tile_total else "     -")
            print("  " + " ".join(shares))

    print(f"run time            {time.monotonic() - started:.1f} s")
    return failures


def main():
    arguments = parse_arguments()
    try:
        failures = run(arguments)
    except CheckError as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"crash: {type(error).__name__}: {error}"]
    if failures:
        print(f"decap_report: FAIL ({'; '.join(failures)})")
        return 1
    print("decap_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
