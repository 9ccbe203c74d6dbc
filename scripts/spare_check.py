#!/usr/bin/env python3
# ============================================================================
# spare_check.py    spare-cell islands and their reach in a layout
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys
import time

SCRIPT = "scripts/spare_check.py"
DEFAULT_ISLANDS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare", "island.csv")

SPARE_NAME = re.compile(r"spare_(\d{2,})_([A-Za-z][A-Za-z0-9]*)_(\d+)")
SPARE_LIKE = re.compile(r"(^|[./\\])spare_")
REGISTER = re.compile(r"(DFF|SDF|ICG)")
NOT_LOGIC = re.compile(r"(fakeram|fakeregfile|TAPCELL|FILLER|DECAP)")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import CheckError, footprints, read_def, read_lef  # noqa: E402


# ============================================================================
# Island contents
# ============================================================================

def read_island_csv(path):
    if not os.path.isfile(path):
        raise CheckError(f"no island file {path}")
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or [field.strip() for field in rows[0]] != ["kind", "master", "count"]:
        raise CheckError(f"{path}: the first line after the comments must be kind,master,count")
    kinds = {}
    for row in rows[1:]:
        fields = [field.strip() for field in row]
        if len(fields) != 3 or not fields[2].isdigit() or int(fields[2]) < 1:
            raise CheckError(f"{path}: cannot read the line: {','.join(row)}")
        if fields[0] in kinds:
            raise CheckError(f"{path}: kind {fields[0]} listed twice")
        kinds[fields[0]] = (fields[1], int(fields[2]))
    if not kinds:
        raise CheckError(f"{path}: no kinds listed")
    return kinds


def centre(component):
    return (component["x"] + component["width"] / 2, component["y"] + component["height"] / 2)


def nearest(point, islands):
    best = None
    for island in islands:
        distance = math.hypot(point[0] - island["centre"][0], point[1] - island["centre"][1])
        if best is None or distance < best[0]:
            best = (distance, island)
    return best


# ============================================================================
# Check
# ============================================================================

def parse_arguments():
    class Parser(argparse.ArgumentParser):
        def error(self, message):
            print(f"spare_check: FAIL (arguments: {message})")
            sys.exit(1)

    parser = Parser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--islands", default=DEFAULT_ISLANDS, help="island contents (kind,master,count)")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um")
    parser.add_argument("--beside", action="append", default=[], metavar="NAME=REGEX")
    parser.add_argument("--beside-distance", type=float, default=10.0, help="um")
    parser.add_argument("--list", dest="list_file")
    return parser.parse_args()


def run(arguments):
    started = time.monotonic()
    failures = []
    groups = []
    for option in arguments.beside:
        name, separator, pattern = option.partition("=")
        if not separator or not name or not pattern:
            raise CheckError(f"--beside {option!r} is not NAME=REGEX")
        try:
            groups.append((name, re.compile(pattern)))
        except re.error as error:
            raise CheckError(f"--beside {name}: bad regular expression: {error}") from None

    kinds = read_island_csv(arguments.islands)
    macros, _ = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    footprints(layout, macros)
    dbu = layout["dbu"]
    print(f"def                 {arguments.def_file}")
    print(f"components          {len(layout['components'])}")

    # sort spares from logic
    islands = {}
    malformed = []
    unknown = []
    logic = []
    registers = []
    for component in layout["components"]:
        name = component["name"]
        match = SPARE_NAME.fullmatch(name)
        if match:
            island, kind, _ = match.groups()
            if kind not in kinds:
                unknown.append(name)
                continue
            component["island"] = island
            component["kind"] = kind
            islands.setdefault(island, []).append(component)
            continue
        if SPARE_LIKE.search(name):
            malformed.append(name)
            continue
        master = component["master"]
        if component["block"] or NOT_LOGIC.match(master):
            continue
        logic.append(component)
        if REGISTER.match(master):
            registers.append(component)
    if malformed:
        failures.append(f"{len(malformed)} spare-like names not spare_<island>_<kind>_<index>")
        print(f"malformed spares    {len(malformed)}, first {malformed[0]}")
    if unknown:
        failures.append(f"{len(unknown)} spares of a kind not in the island file")
        print(f"unknown kinds       {len(unknown)}, first {unknown[0]}")

    # island contents
    totals = {kind: 0 for kind in kinds}
    wrong_master = []
    incomplete = []
    complete = []
    for island in sorted(islands, key=int):
        cells = islands[island]
        held = {kind: 0 for kind in kinds}
        for cell in cells:
            totals[cell["kind"]] += 1
            if cell["master"] == kinds[cell["kind"]][0]:
                held[cell["kind"]] += 1
            else:
                wrong_master.append(cell)
        left = min(cell["x"] for cell in cells)
        bottom = min(cell["y"] for cell in cells)
        right = max(cell["x"] + cell["width"] for cell in cells)
        top = max(cell["y"] + cell["height"] for cell in cells)
        record = {"id": island, "cells": cells, "centre": ((left + right) / 2, (bottom + top) / 2),
                  "extent": (right - left, top - bottom)}
        short = [f"{kind} {held[kind]}/{count}" for kind, (_, count) in kinds.items() if held[kind] < count]
        if short:
            incomplete.append((island, short))
        else:
            complete.append(record)
        islands[island] = record

    print(f"islands             {len(islands)}")
    print(f"complete islands    {len(complete)}")
    print()
    print(f"{'kind':<8} {'master':<24} {'per island':>10} {'total':>7}")
    for kind, (master, count) in kinds.items():
        print(f"{kind:<8} {master:<24} {count:>10} {totals[kind]:>7}")
    print()
    if islands:
        widest = max(record["extent"][0] for record in islands.values()) / dbu
        tallest = max(record["extent"][1] for record in islands.values()) / dbu
        print(f"island extent       up to {widest:.2f} x {tallest:.2f} um")
    for island, short in incomplete:
        print(f"incomplete island   {island}: {', '.join(short)}")
    if wrong_master:
        cell = wrong_master[0]
        print(f"wrong master        {len(wrong_master)} spares, first {cell['name']} {cell['master']}")
        failures.append(f"{len(wrong_master)} spares not on their listed master")
    if not islands:
        failures.append("no spare islands")
    elif not complete:
        failures.append("no complete island")
    if incomplete:
        failures.append(f"{len(incomplete)} islands without every kind")

    # coverage of the logic cells
    print(f"logic cells         {len(logic)}")
    limit = arguments.max_distance * dbu
    if complete and logic:
        centres = [record["centre"] for record in complete]
        worst = -1.0
        worst_cell = None
        beyond = 0
        for cell in logic:
            x = cell["x"] + cell["width"] / 2
            y = cell["y"] + cell["height"] / 2
            best = min((x - cx) * (x - cx) + (y - cy) * (y - cy) for cx, cy in centres)
            if best > limit * limit:
                beyond += 1
            if best > worst:
                worst = best
                worst_cell = cell
        worst = math.sqrt(worst)
        island = nearest(centre(worst_cell), complete)[1]["id"]
        print(f"worst distance      {worst / dbu:.2f} um, {worst_cell['name']} "
              f"to island {island} (limit {arguments.max_distance:.2f} um)")
        if beyond:
            print(f"cells beyond limit  {beyond}")
            failures.append(f"worst distance {worst / dbu:.2f} um > {arguments.max_distance:.2f} um")
    elif not logic:
        failures.append("no logic cells")

    # islands beside the named domains
    for name, pattern in groups:
        members = [cell for cell in registers
                   if pattern.search(cell["name"]) or pattern.search(cell["name"].replace("\\", ""))]
        if not members:
            print(f"beside              {name}: no register matches {pattern.pattern}")
            failures.append(f"{name}: no register matches")
            continue
        x = sum(cell["x"] + cell["width"] / 2 for cell in members) / len(members)
        y = sum(cell["y"] + cell["height"] / 2 for cell in members) / len(members)
        summary = f"beside              {name}: {len(members)} registers, centroid ({x / dbu:.2f}, {y / dbu:.2f}) um"
        if not complete:
            print(summary)
            failures.append(f"{name}: no complete island")
            continue
        distance, island = nearest((x, y), complete)
        print(f"{summary}, {distance / dbu:.2f} um to island {island['id']} "
              f"(limit {arguments.beside_distance:.2f} um)")
        if distance > arguments.beside_distance * dbu:
            failures.append(f"{name} {distance / dbu:.2f} um > {arguments.beside_distance:.2f} um")

    # list for the ECO team
    if arguments.list_file:
        with open(arguments.list_file, "w") as handle:
            handle.write(f"# mpd_spares.csv    spare cells of the layout, generated by {SCRIPT} from "
                         f"{os.path.basename(arguments.def_file)}\n")
            handle.write("instance,island,kind,master,x_um,y_um,orient,island_x_um,island_y_um\n")
            for island in sorted(islands, key=int):
                record = islands[island]
                for cell in sorted(record["cells"], key=lambda cell: cell["name"]):
                    handle.write(f"{cell['name']},{island},{cell['kind']},{cell['master']},"
                                 f"{cell['x'] / dbu:.3f},{cell['y'] / dbu:.3f},{cell['orient']},"
                                 f"{record['centre'][0] / dbu:.3f},{record['centre'][1] / dbu:.3f}\n")
        print(f"spare list          {arguments.list_file}")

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
        print(f"spare_check: FAIL ({'; '.join(failures)})")
        return 1
    print("spare_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
