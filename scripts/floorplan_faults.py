# ----------------------------------------------------------------------------
# floorplan_faults.py : placed partition copy with planted floorplan and scan faults
# ----------------------------------------------------------------------------
# Usage: openroad -python -exit scripts/floorplan_faults.py PLACED.odb SCAN_CHAINS.txt
#            FAULTY.odb

import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# First SRAM two rows and one nanometre south, into the standard cells
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
x, y = macro.getLocation()
row_height = block.getRows()[0].getSite().getHeight()
macro.setPlacementStatus("PLACED")
macro.setLocation(x, y - 2 * row_height - 1)
macro.setPlacementStatus("FIRM")
print(f"floorplan_faults: {macro.getName()} moved {2 * row_height + 1} DBU south")

# Supply pin of the first standard cell left open
cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
supply = next(iterm for iterm in cell.getITerms() if iterm.getSigType() == "POWER")
supply.disconnect()
print(f"floorplan_faults: {cell.getName()}/{supply.getMTerm().getName()} disconnected")

# ============================================================================
# Scan chains
# ============================================================================

# Chains as the stitch wrote them: index, kind and flip-flops from scan_in
chains = {}
with open(sys.argv[2]) as description:
    for line in description:
        header = re.match(r"^chain (\d+) \S+ \S+ (\w+) \d+$", line)
        if header:
            chain = int(header.group(1))
            chains[chain] = (header.group(2), [])
        elif line.startswith("  flop "):
            chains[chain][1].append(line.split(None, 1)[1].strip())
segment = next(index for index, (kind, flops) in chains.items() if kind == "segment")
orders = {index: list(flops) for index, (kind, flops) in chains.items()}
first_stage = re.compile(r"(^|[./])stage1([\\$\[]|$)")

# First synchronizer first stage moved to the end of its chain
moved_chain, moved = next((index, name) for index, flops in sorted(orders.items())
                          for name in flops if first_stage.search(name))
orders[moved_chain].remove(moved)
orders[moved_chain].append(moved)
print(f"floorplan_faults: {moved} moved to the end of chain {moved_chain}")

# Last 60 flip-flops of one whole chain appended to the next
donor, receiver = [index for index, (kind, flops) in sorted(chains.items())
                   if kind == "whole" and index != moved_chain][:2]
orders[receiver] += orders[donor][-60:]
del orders[donor][-60:]
print(f"floorplan_faults: 60 flip-flops moved from the end of chain {donor} to chain {receiver}")

# Short segment cut after its first two flip-flops, which leaves the rest
# on no chain
kept = [name for name in orders[segment] if name != moved][:2]
orders[segment] = kept + ([moved] if moved_chain == segment else [])
print(f"floorplan_faults: chain {segment} cut after {len(orders[segment])} flip-flops")


# Scan input of a chain's first flip-flop, and the pin or port that its last
# one drives towards scan_out, through the port buffers
def chain_ends(index, flops):
    source = block.findInst(flops[0]).findITerm("SI").getNet()
    load = block.findBTerm(f"scan_out[{index}]")
    net = load.getNet()
    for _ in range(20):
        driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
        if driver.getInst().getName() == flops[-1]:
            return source, load
        load = next(iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal())
        net = load.getNet()
    raise SystemExit(f"floorplan_faults: scan_out[{index}] not reached from {flops[-1]}")


ends = {index: chain_ends(index, flops) for index, (kind, flops) in chains.items()}
for index, order in orders.items():
    if order == chains[index][1]:
        continue
    net, load = ends[index]
    for name in order:
        scan_input = block.findInst(name).findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(net)
        output = block.findInst(name).findITerm("QN")
        net = output.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_fault_net_{name}")
            output.connect(net)
    load.disconnect()
    load.connect(net)

odb.write_db(database, sys.argv[3])
