#!/usr/bin/env python3
# ============================================================================
# decap_regions.py    charge per cycle against decap, by region
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import CheckError, footprints, read_def, read_lef  # noqa: E402

MACRO = re.compile(r"(fakeram|fakeregfile)")
CLOCK_CELL = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clone|delaybuf)|u_clock_gate|_clk_mux")
DECAP = re.compile(r"^DECAP")
CLASSES = ("macro", "clock", "logic")


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CheckError(f"{path}: not a power table by instance")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            power[fields[0]] = (fields[1], float(fields[total]))
    if not power:
        raise CheckError(f"{path}: no instances")
    return power


def read_capacitance(path, corner):
    capacitance = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            if row["corner"].upper() == corner:
                capacitance[row["cell"]] = float(row["cap_fF"])
    if not capacitance:
        raise CheckError(f"{path}: no decap capacitance at {corner}")
    return capacitance


def power_class(name, cell):
    if MACRO.match(cell):
        return "macro"
    if CLOCK_CELL.match(cell) or CLOCK_NAME.search(name):
        return "clock"
    return "logic"


def correlation(xs, ys):
    mean_x = sum(xs) / len(xs)
    mean_y = sum(ys) / len(ys)
    covariance = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    spread = math.sqrt(sum((x - mean_x) ** 2 for x in xs) * sum((y - mean_y) ** 2 for y in ys))
    return covariance / spread if spread else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", required=True, help="power by instance, tab-separated, in W")
    parser.add_argument("--decaps", default="spare/decap_cells.csv")
    parser.add_argument("--limits", help="limits file whose power.macro_mw adds to each macro")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--droop-mv", type=float, default=35.0)
    parser.add_argument("--tiles", default="4x3")
    arguments = parser.parse_args()

    macros, _ = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    footprints(layout, macros)
    power = read_power(arguments.power)
    capacitance = read_capacitance(arguments.decaps, arguments.corner)
    columns, lines = (int(value) for value in arguments.tiles.split("x"))
    macro_watts = {}
    if arguments.limits:
        with open(arguments.limits, "rb") as handle:
            stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        macro_watts = {master: milliwatts * 1e-3 for master, milliwatts in stated.items()}

    dbu = layout["dbu"]
    x_low, y_low, x_high, y_high = layout["die"]
    width = (x_high - x_low) / columns
    height = (y_high - y_low) / lines
    tiles = [[{"macro": 0.0, "clock": 0.0, "logic": 0.0, "decap": 0.0} for _ in range(columns)]
             for _ in range(lines)]

    missing = 0
    for component in layout["components"]:
        x = component["x"] + component["width"] / 2
        y = component["y"] + component["height"] / 2
        column = min(columns - 1, max(0, int((x - x_low) / width)))
        line = min(lines - 1, max(0, int((y - y_low) / height)))
        tile = tiles[line][column]
        if DECAP.match(component["master"]):
            if component["master"] not in capacitance:
                raise CheckError(f"no capacitance for {component['master']}")
            tile["decap"] += capacitance[component["master"]]
            continue
        name = component["name"].replace("\\", "")
        if name not in power:
            missing += 1
            continue
        cell, watts = power[name]
        tile[power_class(name, cell)] += watts + macro_watts.get(cell, 0.0)
    if missing:
        raise CheckError(f"{missing} components of the layout are not in the power table")

    frequency = 1.0 / (arguments.period_ns * 1e-9)
    droop = arguments.droop_mv * 1e-3
    print(f"def                 {arguments.def_file}")
    print(f"power               {arguments.power}")
    print(f"cycle               {arguments.period_ns:.3f} ns at {arguments.supply:.2f} V, droop budget "
          f"{arguments.droop_mv:.0f} mV, decaps at {arguments.corner}")
    print()
    print(f"{'tile':<6} {'macro':>8} {'clock':>8} {'logic':>8} {'charge':>8} {'need':>8} {'decap':>8} {'share':>7}")
    print(f"{'':<6} {'mW':>8} {'mW':>8} {'mW':>8} {'pC':>8} {'pF':>8} {'pF':>8} {'%':>7}")
    charges = []
    decaps = []
    totals = dict.fromkeys(CLASSES + ("decap",), 0.0)
    for line in reversed(range(lines)):
        for column in range(columns):
            tile = tiles[line][column]
            watts = sum(tile[name] for name in CLASSES)
            charge = watts / arguments.supply / frequency
            need = charge / droop
            decap = tile["decap"] * 1e-15
            charges.append(charge)
            decaps.append(decap)
            for name in totals:
                totals[name] += tile[name]
            share = 100 * decap / need if need else float("nan")
            print(f"{lines - line},{column + 1:<4} {tile['macro'] * 1e3:8.2f} {tile['clock'] * 1e3:8.2f} "
                  f"{tile['logic'] * 1e3:8.2f} {charge * 1e12:8.2f} {need * 1e12:8.0f} {decap * 1e12:8.2f} "
                  f"{share:7.2f}")
    watts = sum(totals[name] for name in CLASSES)
    charge = watts / arguments.supply / frequency
    need = charge / droop
    decap = totals["decap"] * 1e-15
    print(f"{'all':<6} {totals['macro'] * 1e3:8.2f} {totals['clock'] * 1e3:8.2f} {totals['logic'] * 1e3:8.2f} "
          f"{charge * 1e12:8.2f} {need * 1e12:8.0f} {decap * 1e12:8.2f} {100 * decap / need:7.2f}")
    print()
    print(f"correlation of tile charge and tile decap: {correlation(charges, decaps):.2f}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"decap_regions: FAIL ({error})")
        sys.exit(1)
