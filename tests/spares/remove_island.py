#!/usr/bin/env python3
# ============================================================================
# remove_island.py    layout copy with one spare island removed
# ============================================================================

import argparse
import math
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d{2,})_[A-Za-z][A-Za-z0-9]*_\d+")
NOT_LOGIC = re.compile(r"(fakeram|fakeregfile|TAPCELL|FILLER|DECAP)")
POSITION = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")


def read_sections(path):
    before, statements, after = [], [], []
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
            before.append(line)
        if declared is None:
            sys.exit(f"{path}: no COMPONENTS section")
        for number, line in enumerate(handle, len(before) + 2):
            if line.split() == ["END", "COMPONENTS"]:
                after.append(line)
                break
            if statements and not statements[-1][-1].rstrip().endswith(";"):
                statements[-1].append(line)
            elif line.lstrip().startswith("- "):
                statements.append([line])
            elif line.strip():
                sys.exit(f"{path}:{number}: cannot read the line: {line.strip()}")
        if not after:
            sys.exit(f"{path}: COMPONENTS section not closed")
        after.extend(handle)
    if len(statements) != declared:
        sys.exit(f"{path}: COMPONENTS says {declared}, the section holds {len(statements)}")
    return before, statements, after


def write_copy(path, before, statements, after):
    with open(path, "w") as handle:
        handle.writelines(before)
        handle.write(f"COMPONENTS {len(statements)} ;\n")
        for statement in statements:
            handle.writelines(statement)
        handle.writelines(after)


def worst_island(statements):
    corners = {}
    logic = []
    for statement in statements:
        text = " ".join(statement)
        words = text.split()
        position = POSITION.search(text)
        if not position:
            continue
        point = (int(position.group(1)), int(position.group(2)))
        spare = SPARE_NAME.fullmatch(words[1])
        if spare:
            corners.setdefault(spare.group(1), []).append(point)
        elif not NOT_LOGIC.match(words[2]):
            logic.append(point)
    if len(corners) < 2:
        return None, None
    centres = {island: ((min(x for x, _ in points) + max(x for x, _ in points)) / 2,
                        (min(y for _, y in points) + max(y for _, y in points)) / 2)
               for island, points in corners.items()}

    # Removing an island moves only the cells that were nearest to it, to
    # their second nearest, so one pass rates every island.
    nearest_worst = {island: 0.0 for island in centres}
    second_worst = {island: 0.0 for island in centres}
    for x, y in logic:
        ranked = sorted((math.hypot(x - cx, y - cy), island) for island, (cx, cy) in centres.items())[:2]
        (first, island), (second, _) = ranked
        nearest_worst[island] = max(nearest_worst[island], first)
        second_worst[island] = max(second_worst[island], second)
    after = {}
    for island in centres:
        others = max((value for other, value in nearest_worst.items() if other != island), default=0.0)
        after[island] = max(others, second_worst[island])
    chosen = max(after, key=lambda island: after[island])
    return chosen, after[chosen]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out", metavar="OUT")
    parser.add_argument("--island", help="island number, as in the instance names (07)")
    arguments = parser.parse_args()

    before, statements, after = read_sections(arguments.def_file)
    island = arguments.island
    if island is None:
        island, worst = worst_island(statements)
        if island is None:
            sys.exit(f"{arguments.def_file}: fewer than two spare islands")
        units = [line.split()[3] for line in before if line.startswith("UNITS DISTANCE MICRONS")]
        scale = int(units[0]) if units else 1000
        print(f"island {island} chosen, worst distance without it about {worst / scale:.1f} um")
    kept = []
    for statement in statements:
        spare = SPARE_NAME.fullmatch(" ".join(statement).split()[1])
        if not spare or spare.group(1) != island:
            kept.append(statement)
    removed = len(statements) - len(kept)
    if not removed:
        sys.exit(f"{arguments.def_file}: no island {island}")
    write_copy(arguments.out, before, kept, after)
    print(f"{arguments.out}: island {island} removed ({removed} components)")


if __name__ == "__main__":
    main()
