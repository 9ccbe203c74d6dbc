#!/usr/bin/env python3
# ============================================================================
# def_reader.py    placed components of a DEF with their LEF sizes
# ============================================================================

import os
import re

SWAPPED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMMENT = re.compile(r"(^|\s)#.*")


class CheckError(Exception):
    pass


# ============================================================================
# LEF sizes
# ============================================================================

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF file {path}")
        macro = site = pin = None
        in_properties = False
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif macro is None and site is None and words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    macros[macro] = {"size": None, "class": None}
                elif macro is None and site is None and words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                    sites[site] = None
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site, pin):
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    else:
                        site = None
                elif macro is not None and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "SIZE" and (macro or site) and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}:{number}: cannot read SIZE: {line.strip()}")
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        macros[macro]["size"] = size
                    else:
                        sites[site] = size
                elif words[0] == "CLASS" and macro and pin is None and macros[macro]["class"] is None:
                    macros[macro]["class"] = words[1].rstrip(";")
    if not any(entry["size"] for entry in macros.values()):
        raise CheckError("the LEF files hold no MACRO with a SIZE")
    return macros, sites


# ============================================================================
# DEF reader
# ============================================================================

def without_comment(line):
    if "#" not in line:
        return line
    return COMMENT.sub("", line)


def statement_words(handle, first, path, number):
    words = without_comment(first).split()
    extra = 0
    while not words or words[-1] != ";":
        line = handle.readline()
        if not line:
            raise CheckError(f"{path}:{number}: statement not closed before the end of the file")
        extra += 1
        words += without_comment(line).split()
    return words, extra


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise CheckError(f"{path}:{number}: cannot read the component: {' '.join(words)[:120]}")
    component = {"name": words[1], "master": words[2], "status": None, "x": None, "y": None,
                 "orient": None, "line": number}
    index = 3
    end = len(words) - 1
    while index < end:
        if words[index] != "+" or index + 1 >= end:
            raise CheckError(f"{path}:{number}: cannot read the component: {' '.join(words)[:120]}")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            point = words[index + 2:index + 7]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                raise CheckError(f"{path}:{number}: cannot read the position of {words[1]}")
            component.update(status=key, x=int(point[1]), y=int(point[2]), orient=point[4])
            index += 7
        elif key == "UNPLACED":
            component["status"] = key
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif key == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif key == "ROUTEHALO":
            index += 5
        elif key == "PROPERTY":
            index += 2
            while index < end and words[index] != "+":
                index += 1
        else:
            raise CheckError(f"{path}:{number}: unknown component field + {key} on {words[1]}")
    if index != end:
        raise CheckError(f"{path}:{number}: cannot read the component: {' '.join(words)[:120]}")
    return component


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF file {path}")
    layout = {"dbu": None, "die": None, "rows": [], "components": [], "declared": None}
    in_properties = False
    with open(path, errors="replace") as handle:
        number = 0
        while True:
            line = handle.readline()
            if not line:
                break
            number += 1
            words = line.split()
            if not words:
                continue
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            keyword = words[0]
            if keyword == "PROPERTYDEFINITIONS":
                in_properties = True
            elif keyword == "UNITS":
                words, extra = statement_words(handle, line, path, number)
                number += extra
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                    raise CheckError(f"{path}:{number}: cannot read the line: {line.strip()}")
                layout["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                words, extra = statement_words(handle, line, path, number)
                number += extra
                values = [int(word) for word in words[1:-1] if word not in ("(", ")")]
                if len(values) < 4 or len(values) % 2:
                    raise CheckError(f"{path}:{number}: cannot read the line: {line.strip()}")
                xs, ys = values[0::2], values[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                words, extra = statement_words(handle, line, path, number)
                number += extra
                layout["rows"].append(words)
            elif keyword == "COMPONENTS":
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise CheckError(f"{path}:{number}: cannot read the line: {line.strip()}")
                layout["declared"] = int(words[1])
                break
        if layout["declared"] is None:
            raise CheckError(f"{path}: no COMPONENTS section")

        # components up to END COMPONENTS, the rest of the file is not read
        closed = False
        while True:
            line = handle.readline()
            if not line:
                break
            number += 1
            stripped = without_comment(line).strip()
            if not stripped:
                continue
            if stripped.split() == ["END", "COMPONENTS"]:
                closed = True
                break
            if not stripped.startswith("- "):
                raise CheckError(f"{path}:{number}: cannot read the line: {stripped[:120]}")
            start = number
            words, extra = statement_words(handle, line, path, number)
            number += extra
            layout["components"].append(parse_component(words, path, start))
        if not closed:
            raise CheckError(f"{path}: COMPONENTS section not closed, the file is cut short")
    if layout["dbu"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if layout["die"] is None:
        raise CheckError(f"{path}: no DIEAREA")
    if len(layout["components"]) != layout["declared"]:
        raise CheckError(f"{path}: COMPONENTS says {layout['declared']}, "
                         f"the section holds {len(layout['components'])}")
    return layout


def footprints(layout, macros):
    dbu = layout["dbu"]
    missing = {}
    unplaced = []
    outside = []
    die = layout["die"]
    for component in layout["components"]:
        entry = macros.get(component["master"])
        if entry is None or entry["size"] is None:
            missing.setdefault(component["master"], component["name"])
            continue
        if component["x"] is None:
            unplaced.append(component["name"])
            continue
        width, height = (round(value * dbu) for value in entry["size"])
        if component["orient"] in SWAPPED:
            width, height = height, width
        component["width"] = width
        component["height"] = height
        component["block"] = entry["class"] == "BLOCK"
        if (component["x"] < die[0] or component["y"] < die[1]
                or component["x"] + width > die[2] or component["y"] + height > die[3]):
            outside.append(component["name"])
    problems = []
    if missing:
        listed = ", ".join(f"{master} ({name})" for master, name in sorted(missing.items())[:5])
        problems.append(f"{len(missing)} masters not in the LEF files: {listed}")
    if unplaced:
        problems.append(f"{len(unplaced)} components not placed, first {unplaced[0]}")
    if outside:
        problems.append(f"{len(outside)} components outside the die, first {outside[0]}")
    if problems:
        raise CheckError("; ".join(problems))
