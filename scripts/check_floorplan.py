# ----------------------------------------------------------------------------
# check_floorplan.py : placed partition against floorplan and scan targets
# ----------------------------------------------------------------------------
# Usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb CONFIG.mk
#            TOP_SYNTHESIS.v TOP_CONFIG.mk

import glob
import math
import os
import re
import sys
import tempfile
import time

from openroad import Design, Tech

import scan_chains

# ============================================================================
# Targets
# ============================================================================

# The core holds the final design at 54%. The tree, hold and repair after
# placement added 5.5 points in run port-route-05, so the placed design
# must leave that room and no more than a little over it.
UTILIZATION = 0.54
UTILIZATION_GROWTH = 0.06             # placed design between 48% and 54%
ASPECT = 2.0                          # core width over height
ASPECT_TOLERANCE = 0.05
TOP_LAYER = "M6"
MACRO = "fakeram7_128x64"
MACRO_ORIENTATIONS = {"R0", "MX"}     # pins stay on the west side
NORTH_GAP_UM = 2.0
WEST_PREFIX = "in_"
EAST_PREFIX = "out_"
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLIP_FLOP = re.compile(r"^SDF")
CHAINS = 64                           # all chains of the block
CHAIN_TOLERANCE = 0.05                # each within 5% of the mean
PARTITION_MODULE = "secy_port"
TOP_MODULE = "secy_top"

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    if not match:
        raise ValueError(f"not a routing layer: {name}")
    return int(match.group(1))


def grown(box, margin_x, margin_y):
    return (box.xMin() - margin_x, box.yMin() - margin_y,
            box.xMax() + margin_x, box.yMax() + margin_y)


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ============================================================================
# Load
# ============================================================================

if len(sys.argv) != 5:
    print("usage: check_floorplan.py PLACED.odb CONFIG.mk TOP_SYNTHESIS.v TOP_CONFIG.mk")
    sys.exit(2)

settings = read_config(sys.argv[2])
top_settings = read_config(sys.argv[4])
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# ============================================================================
# Outline and utilization
# ============================================================================

core_area = core.dx() * core.dy()
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    cell_area += master.getWidth() * master.getHeight()
utilization = cell_area / core_area
check("utilization", UTILIZATION - UTILIZATION_GROWTH <= utilization <= UTILIZATION,
      f"{100 * utilization:.1f}% of {core_area / dbu / dbu:.0f} um2, "
      f"placed target {100 * (UTILIZATION - UTILIZATION_GROWTH):.0f} to {100 * UTILIZATION:.0f}")

aspect = core.dx() / core.dy()
check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
      f"core {core.dx() / dbu:.2f} um by {core.dy() / dbu:.2f} um, ratio {aspect:.2f}")

# ============================================================================
# SRAMs
# ============================================================================

halo_x = int(round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu))
halo_y = int(round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu))
site = block.getRows()[0].getSite()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
names = sorted({macro.getMaster().getName() for macro in macros})
check("macro count", len(macros) == 2 and names == [MACRO], f"{len(macros)} x {names}")

for macro in macros:
    box = macro.getBBox()
    name = macro.getName()
    x, y = macro.getLocation()
    orientation = macro.getOrient()
    check(f"macro orientation {name}", orientation in MACRO_ORIENTATIONS,
          f"{orientation}, pins on the west side facing the rule logic")

    inside = (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
              and core.yMin() <= box.yMin() and box.yMax() <= core.yMax())
    on_grid = ((x - core.xMin()) % site.getWidth() == 0
               and (y - core.yMin()) % site.getHeight() == 0)
    check(f"macro placement {name}", inside and on_grid and macro.isFixed(),
          f"origin ({x / dbu:.3f}, {y / dbu:.3f}) um, inside the core {inside}, "
          f"on the site grid {on_grid}, {macro.getPlacementStatus()}")

    gap = (core.yMax() - box.yMax()) / dbu
    check(f"macro north edge {name}", 0 <= gap <= NORTH_GAP_UM,
          f"{gap:.2f} um below the core's north edge")

    covered = [other.getName() for other in block.getInsts()
               if other != macro and other.isPlaced()
               and overlaps(corners(box), corners(other.getBBox()))]
    check(f"macro overlap {name}", not covered, f"{len(covered)} instances {covered[:5]}")

    keep_out = grown(box, halo_x, halo_y)
    rows = [row.getName() for row in block.getRows()
            if overlaps(keep_out, corners(row.getBBox()))]
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().getType() == "CORE" and inst.isPlaced()
                 and overlaps(keep_out, corners(inst.getBBox()))]
    check(f"macro keep-out {name}", halo_x > 0 and not rows and not intruders,
          f"{halo_x / dbu:.2f} um by {halo_y / dbu:.2f} um, "
          f"{len(rows)} rows and {len(intruders)} cells inside")

# ============================================================================
# Supplies
# ============================================================================

open_pins = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        supply = {"POWER": "VDD", "GROUND": "VSS"}.get(iterm.getSigType())
        if supply and (iterm.getNet() is None or iterm.getNet().getName() != supply):
            open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("supply connections", not open_pins,
      f"{len(open_pins)} supply pins off VDD and VSS {open_pins[:5]}")

# check_power_grid answers 1 when every shape and instance of the net is
# joined to the net's pins, and the error's name otherwise.
for supply in ("VDD", "VSS"):
    answer = design.evalTclString(f"check_power_grid -net {supply}")
    check(f"power grid {supply}", answer == "1", f"check_power_grid gave {answer}")

# ============================================================================
# Pins
# ============================================================================

misplaced = []
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        unplaced.append(name)
        continue
    box = boxes[0]
    if name.startswith(WEST_PREFIX):
        side_ok = box.xMin() == die.xMin()
    elif name.startswith(EAST_PREFIX):
        side_ok = box.xMax() == die.xMax()
    else:
        side_ok = box.yMax() == die.yMax()
    if not side_ok:
        misplaced.append(name)
check("pin sides", not misplaced and not unplaced,
      f"{len(misplaced)} on the wrong edge {misplaced[:5]}, {len(unplaced)} unplaced {unplaced[:5]}")

# ============================================================================
# Routing layers
# ============================================================================

configured = settings.get("MAX_ROUTING_LAYER", "")
high_pins = []
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if layer_number(box.getTechLayer().getName()) > layer_number(TOP_LAYER):
                high_pins.append(bterm.getName())
high_wires = []
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer_number(layer.getName()) > layer_number(TOP_LAYER):
                high_wires.append(net.getName())
check("routing layers",
      configured == TOP_LAYER and settings.get("MIN_ROUTING_LAYER") == "M2"
      and not high_pins and not high_wires,
      f"flow M2 to {configured or 'unset'}, {len(high_pins)} pins and "
      f"{len(high_wires)} supply wires above {TOP_LAYER}")

supply_layers = {box.getTechLayer().getName()
                 for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()}
check("supply pins", supply_layers == {TOP_LAYER}, f"on {sorted(supply_layers)}")

# ============================================================================
# Scan
# ============================================================================

flip_flops = [inst for inst in block.getInsts() if FLIP_FLOP.match(inst.getMaster().getName())]
scan_flops = [inst for inst in flip_flops if SCAN_FLIP_FLOP.match(inst.getMaster().getName())]
plain = [inst.getName() for inst in flip_flops if not SCAN_FLIP_FLOP.match(inst.getMaster().getName())]
check("scan flip-flops", flip_flops and len(scan_flops) == len(flip_flops),
      f"{len(scan_flops)} of {len(flip_flops)} flip-flops are scan flip-flops {plain[:5]}")

# The placed partition's chains are traced on a netlist written from the
# database, by the reader and tracer that check the final netlists of both
# levels. The top's flip-flops come from its synthesized netlist, read with
# the partition as an empty module of the placed partition's ports.
started = time.time()
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
scan_clocks = top_settings.get("SCAN_CLOCKS", "").split()
length_setting = settings.get("SCAN_CHAIN_LENGTH", "")
problem = None
try:
    if not scan_clocks or not length_setting.isdigit():
        raise scan_chains.NetlistError(f"SCAN_CLOCKS is '{' '.join(scan_clocks)}' and "
                                       f"SCAN_CHAIN_LENGTH is '{length_setting}'")
    chain_length = int(length_setting)

    # Partition chains
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "placed.v")
        design.evalTclString(f"write_verilog {netlist}")
        options = scan_chains.options(
            ["--partition", netlist, "--scan-clocks", *scan_clocks,
             "--macros", *sorted(glob.glob(os.path.join(root, "model/sram/*.sv"))),
             "--rtl", *sorted(glob.glob(os.path.join(root, "rtl/*/*.sv")))])
        library = scan_chains.read_library(options)
        modules = scan_chains.read_netlist(netlist)
    kinds = scan_chains.Kinds(library)
    partition = scan_chains.Design(modules, library, PARTITION_MODULE, None)
    tracer = scan_chains.Checker(partition, kinds, options)
    chains = tracer.run()

    # Top's flip-flops on the scan clocks, partition copies and scan inputs
    top_modules = scan_chains.read_netlist(sys.argv[3])
    ports = modules[PARTITION_MODULE]
    stub = scan_chains.Module(PARTITION_MODULE)
    stub.port_order, stub.directions, stub.ranges = ports.port_order, ports.directions, ports.ranges
    top_modules[PARTITION_MODULE] = stub
    top = scan_chains.Design(top_modules, library, TOP_MODULE, PARTITION_MODULE)
    top_tracer = scan_chains.Checker(top, kinds, options)
    top_domains = {}
    for path, cell, level, pins in top.instances:
        if kinds(cell)[0] in ("flop", "scan_flop"):
            clock = top_tracer.clock(pins["CLK"])[0] if "CLK" in pins else None
            top_domains[clock] = top_domains.get(clock, 0) + 1
    if None in top_domains:
        raise scan_chains.NetlistError(f"{top_domains[None]} flip-flops of {sys.argv[3]} "
                                       f"have no clock port behind them")
    copies = 0
    below = [TOP_MODULE]
    while below:
        for cell, name, connections in top_modules[below.pop()].instances:
            if cell == PARTITION_MODULE:
                copies += 1
            elif cell in top_modules:
                below.append(cell)
    top_chains = sum(1 for bit, (direction, net) in top.ports.items()
                     if direction == "input" and re.match(r"scan_in\[\d+\]$", bit))
    if copies == 0 or top_chains == 0:
        raise scan_chains.NetlistError(f"{sys.argv[3]} holds {copies} partitions and "
                                       f"{top_chains} scan inputs")
except (scan_chains.NetlistError, OSError) as error:
    problem = str(error)

scan_checks = ("scan ports", "scan trace", "scan chain length", "scan segment", "scan chain ends")
if problem:
    for name in scan_checks:
        check(name, False, f"not judged, {problem}")
else:
    elapsed = time.time() - started

    # Ports against the specification's count
    inputs = [bit for bit, (direction, net) in partition.ports.items()
              if direction == "input" and re.match(r"scan_in\[\d+\]$", bit)]
    outputs = [bit for bit, (direction, net) in partition.ports.items()
               if direction == "output" and re.match(r"scan_out\[\d+\]$", bit)]
    partition_flops = sum(tracer.domains.get(clock, [0])[0] for clock in scan_clocks)
    top_flops = sum(top_domains.get(clock, 0) for clock in scan_clocks)
    chained = sum(chain["length"] for chain in chains if "length" in chain)
    mean = (copies * chained + top_flops) / top_chains
    low = (1 - CHAIN_TOLERANCE) * mean
    high = (1 + CHAIN_TOLERANCE) * mean
    expected = math.floor(partition_flops / mean) + 1
    check("scan ports",
          len(inputs) == len(outputs) == expected and copies * len(inputs) == top_chains == CHAINS,
          f"{len(inputs)} scan inputs and {len(outputs)} outputs, floor({partition_flops} / "
          f"{mean:.1f}) + 1 = {expected}; {copies} partitions for {top_chains} top scan "
          f"inputs, {CHAINS} chains required")

    # Trace faults other than chain ends
    end_problems = [chain["end_problem"] for chain in chains if "end_problem" in chain]
    faults = [failure for failure in tracer.failures if failure not in end_problems]
    check("scan trace", not faults,
          f"{len(chains)} chains hold {chained} of {partition_flops} scan flip-flops, "
          f"{len(faults)} faults, traced in {elapsed:.1f} s")
    for fault in faults[:10]:
        print(f"    {fault}")
    if len(faults) > 10:
        print(f"    {len(faults) - 10} more")

    # Whole chains against the flow's length and the mean
    segment_input = len(inputs) - 1
    whole = [chain for chain in chains if "length" in chain and chain["scan_in"] != segment_input]
    whole_lengths = [chain["length"] for chain in whole] or [0]
    wrong = [f"scan_in[{chain['scan_in']}] {chain['length']}" for chain in whole
             if chain["length"] != chain_length or not low <= chain["length"] <= high]
    check("scan chain length",
          len(whole) == segment_input and not wrong and low <= chain_length <= high,
          f"{len(whole)} whole chains of {min(whole_lengths)} to {max(whole_lengths)} "
          f"flip-flops, SCAN_CHAIN_LENGTH {chain_length}, mean {mean:.1f} allows "
          f"{low:.1f} to {high:.1f} {wrong[:5]}")

    # Short segment with the top's share, split as the top's stitch splits it
    segment = next((chain["length"] for chain in chains
                    if chain["scan_in"] == segment_input and "length" in chain), 0)
    cuts = [math.floor(index * top_flops / copies + 0.5) for index in range(copies + 1)]
    runs = [after - before for before, after in zip(cuts, cuts[1:])]
    mixed = [segment + run for run in runs]
    check("scan segment",
          1 <= segment <= chain_length and all(low <= length <= high for length in mixed),
          f"scan_in[{segment_input}] holds {segment}; with {min(runs)} to {max(runs)} of the "
          f"top's {top_flops} flip-flops on {' '.join(scan_clocks)} each mixed chain holds "
          f"{min(mixed)} to {max(mixed)}, so the segment may hold "
          f"{math.ceil(low - min(runs))} to {math.floor(high - max(runs))}")

    # Chain ends
    check("scan chain ends", tracer.first_stages > 0 and not end_problems,
          f"{len(end_problems)} of {len(chains)} chains end on one of "
          f"{tracer.first_stages} synchronizer first stages {end_problems[:3]}")

failed = results.count(False)
print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
