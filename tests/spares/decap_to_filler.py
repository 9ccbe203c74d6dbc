#!/usr/bin/env python3
# ============================================================================
# decap_to_filler.py    layout copy with every decap deleted
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from remove_island import read_sections, write_copy  # noqa: E402

DECAP = re.compile(r"DECAP")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: decap_to_filler.py DEF OUT")
    source, target = sys.argv[1:]
    before, statements, after = read_sections(source)
    kept = [statement for statement in statements if not DECAP.match(" ".join(statement).split()[2])]
    removed = len(statements) - len(kept)
    if not removed:
        sys.exit(f"{source}: no decaps")
    write_copy(target, before, kept, after)
    print(f"{target}: {removed} decaps removed, {len(kept)} components left")


if __name__ == "__main__":
    main()
