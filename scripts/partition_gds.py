# ----------------------------------------------------------------------------
# partition_gds.py : the partition's GDS as the top's flow merges it
# ----------------------------------------------------------------------------
# Usage: partition_gds.py INPUT.gds OUTPUT.gds
#
# The top's GDS merge reads the platform's standard-cell GDS and then the
# partition's final GDS into one layout, and joins cells of the same name.
# The partition's GDS carries its own copy of every standard cell it uses,
# so each of those cells held every shape twice in the top's GDS (run
# top-route-05). This copy keeps the partition's cell, its vias and its
# placements, and empties every standard cell, whose shapes the platform's
# GDS gives the top once. The partition's via cells take the prefix
# "secy_port_": the top's own via cells carry the same names (VIA_VIA12 and
# the like), and the merge joined them too, so that each held its shapes
# twice (run top-route-07, where the hand-off's GDS check stopped on it).

import re
import sys

import klayout.db as kdb

PARTITION = "secy_port"
PREFIX = PARTITION + "_"
# The via cells that the flow's DEF-to-GDS step names; the macros keep their
# names, which the top's merge looks up
VIA_CELL = re.compile(r"VIA_")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def main():
    if len(sys.argv) != 3:
        print("usage: partition_gds.py INPUT.gds OUTPUT.gds")
        return 1
    source, target = sys.argv[1:]
    layout = kdb.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [PARTITION]:
        print(f"partition_gds.py: {source} has top cells {tops}, expected {PARTITION} alone")
        return 1

    emptied = 0
    shapes = 0
    for cell in layout.each_cell():
        if not STANDARD_CELL.search(cell.name):
            continue
        if cell.child_cells():
            print(f"partition_gds.py: standard cell {cell.name} has cells below it")
            return 1
        for layer in layout.layer_indexes():
            shapes += cell.shapes(layer).size()
        cell.clear_shapes()
        emptied += 1
    if emptied == 0:
        print(f"partition_gds.py: no standard cell found in {source}")
        return 1

    renamed = 0
    for cell in list(layout.each_cell()):
        if not VIA_CELL.match(cell.name):
            continue
        if cell.name.startswith(PREFIX):
            print(f"partition_gds.py: cell {cell.name} in {source} already has the prefix {PREFIX}")
            return 1
        cell.name = PREFIX + cell.name
        renamed += 1
    kept = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
    if kept == 0:
        print(f"partition_gds.py: nothing left of {PARTITION} in {source}")
        return 1
    layout.write(target)
    print(f"partition_gds.py: {emptied} standard cells emptied ({shapes} shapes), "
          f"{kept} shapes of {PARTITION} and its vias kept in {target}, "
          f"{renamed} via cells renamed with the prefix {PREFIX}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
