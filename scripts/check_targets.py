# ----------------------------------------------------------------------------
# check_targets.py : routed levels against utilization, Vt and channel targets
# ----------------------------------------------------------------------------
# Usage: openroad -python -exit scripts/check_targets.py FINAL.odb [FINAL.odb ...]

import os
import re
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

PARTITION = "secy_port"
TOP = "secy_top"
COPIES = 4

# 54% is the figure that the partition core was sized for, not a ceiling.
# The plan's content included two added lookup stages (2 x 190 um2), so a
# design that differs from 54% by more than that reserve, taken on the core
# as built, no longer fits its outline as planned.
UTILIZATION_PCT = 54.0
RESERVE_UM2 = 2 * 190.0

SLVT_MAX_PCT = 32.0
SLVT = re.compile(r"_ASAP7_75t_SL$")

CHANNEL_MAX_UM = 10.0

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# Fill and decap (CORE SPACER in the kit's LEF) and taps carry no logic, so
# they count toward neither the instances nor the SLVT share.
def is_logic(master):
    return master.getType().startswith("CORE") and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP")


def area(master):
    return master.getWidth() * master.getHeight()


# ============================================================================
# Routing
# ============================================================================

# The figures are meant for the final database, so one that was never
# routed fails here rather than passing on placement figures.
def routed(block, level):
    nets = [net for net in block.getNets()
            if net.getSigType() in ("SIGNAL", "CLOCK") and net.getITermCount() + net.getBTermCount() > 1]
    wired = sum(1 for net in nets if net.getWire() is not None)
    check(f"routed {level}", wired > 0, f"{wired} of {len(nets)} signal nets have routed wires")


# ============================================================================
# Partition utilization
# ============================================================================

def utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        check("utilization", False, "the database has no core area")
        return
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or (master.getType().startswith("CORE") and master.getType() != "CORE_SPACER"):
            used += area(master)
    measured = 100.0 * used / core_area
    tolerance = 100.0 * RESERVE_UM2 * dbu * dbu / core_area
    check("utilization", abs(measured - UTILIZATION_PCT) <= tolerance,
          f"{measured:.2f}% ({used / dbu / dbu:.0f} of {core_area / dbu / dbu:.0f} um2, cells, taps and macros), "
          f"target {UTILIZATION_PCT:.0f}% +/- {tolerance:.2f}")


# ============================================================================
# SLVT share
# ============================================================================

def slvt_share(block, level):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if is_logic(inst.getMaster())]
    if not cells:
        check(f"slvt {level}", False, "no standard cells found")
        return
    slvt = sum(1 for name in cells if SLVT.search(name))
    share = 100.0 * slvt / len(cells)
    check(f"slvt {level}", share <= SLVT_MAX_PCT,
          f"{share:.2f}% ({slvt} of {len(cells)} cells without fill, decap and taps), "
          f"at most {SLVT_MAX_PCT:.0f}%")


# ============================================================================
# Top channels and margins
# ============================================================================

def spans_overlap(low_a, high_a, low_b, high_b):
    return low_a < high_b and low_b < high_a


# The nearest partition, macro or die edge seen from one side of a copy.
# A gap that holds a macro is the PN band, which is no channel.
def nearest(box, side, others, die):
    x0, y0, x1, y1 = box
    edge = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}[side]
    found = (edge, "die edge", None)
    for name, kind, (u0, v0, u1, v1) in others:
        if side in ("west", "east") and not spans_overlap(y0, y1, v0, v1):
            continue
        if side in ("south", "north") and not spans_overlap(x0, x1, u0, u1):
            continue
        gap = {"west": x0 - u1, "east": u0 - x1, "south": y0 - v1, "north": v0 - y1}[side]
        if 0 <= gap < found[0]:
            found = (gap, name, kind)
    return found


def channels(block, dbu):
    die_box = block.getDieArea()
    die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            kind = "partition" if inst.getMaster().getName() == PARTITION else "macro"
            macros.append((inst.getName(), kind, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    copies = sorted(entry for entry in macros if entry[1] == "partition")
    check("partition copies", len(copies) == COPIES,
          f"{len(copies)} instances of {PARTITION}, {COPIES} expected")
    if not copies:
        return

    seen = set()
    for name, _, box in copies:
        others = [entry for entry in macros if entry[0] != name]
        for side in ("west", "east", "south", "north"):
            gap, neighbour, kind = nearest(box, side, others, die)
            if kind == "macro":
                continue
            if kind == "partition":
                pair = tuple(sorted((name, neighbour)))
                if pair in seen:
                    continue
                seen.add(pair)
                label = f"channel {pair[0]} {pair[1]}"
            else:
                label = f"margin {name} {side}"
            check(label, gap <= CHANNEL_MAX_UM * dbu,
                  f"{gap / dbu:.3f} um, at most {CHANNEL_MAX_UM:.0f} um")


# ============================================================================
# Levels
# ============================================================================

if len(sys.argv) < 2:
    print("usage: check_targets.py FINAL.odb [FINAL.odb ...]")
    sys.exit(2)

for path in sys.argv[1:]:
    if not os.path.isfile(path):
        check(f"database {path}", False, "missing")
        continue
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
        block = database.getChip().getBlock()
    except Exception as error:
        check(f"database {path}", False, f"unreadable ({error})")
        continue
    level = block.getName()
    dbu = block.getDbUnitsPerMicron()
    print(f"check_targets: {level} from {path}")

    if level in (PARTITION, TOP):
        routed(block, level)
    if level == PARTITION:
        utilization(block, dbu)
        slvt_share(block, level)
    elif level == TOP:
        slvt_share(block, level)
        channels(block, dbu)
    else:
        check(f"database {path}", False, f"block {level} is neither {PARTITION} nor {TOP}")

failed = results.count(False)
print(f"check_targets: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
