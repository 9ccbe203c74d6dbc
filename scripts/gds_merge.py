# ============================================================================
# gds_merge.py    final DEF streamed and merged with cell GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def def_options(tech_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The LEF paths of the technology file count from the DEF's folder, and
    # a DEF read without them loses its vias with a warning only, so every
    # LEF is named here by its full path.
    config.lef_files = lef_files
    config.read_lef_with_def = False
    # Cells come in empty and take their drawing from the GDS files alone,
    # so that each one matches its library layout exactly.
    config.macro_resolution_mode = 2
    return options


def main():
    arguments = parse_arguments()

    layout = db.Layout()
    layout.read(arguments.def_file, def_options(arguments.tech, arguments.lef))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {arguments.top}")

    placed = set(top.called_cells())
    empty_before = {index for index in placed if layout.cell(index).is_empty()}

    # Reading into the same layout adds each library cell's shapes to the
    # empty cell of that name.
    for gds_file in arguments.gds:
        layout.read(gds_file)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for index in sorted(empty_before):
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # Library cells that the design does not place are dropped, so that the
    # design's cell is the only top cell.
    keep = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]
    for index in unused:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"gds_merge: top cells {' '.join(tops)} after the merge")

    # The kit's layer map puts port shapes on the pin datatype (251) of each
    # metal, where the checks read them with the drawn metal, so no shapes
    # are copied between datatypes.
    layout.write(arguments.out)

    empty = sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())
    print(f"gds_merge: {arguments.out}, {len(placed)} cells placed, empty: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
