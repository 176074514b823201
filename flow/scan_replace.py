# Scan flop replacement of fbc
import collections
import re
import sys

import odb

TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

port = block.findBTerm("scan_en")
if port is None or port.getNet() is None:
    sys.exit("port scan_en not found")
scan_enable = port.getNet()

# Swap every flop for its scan twin
# The swap runs before the power grid, because OpenROAD's own scan_replace
# crashes on IHP once the grid exists. A master with other pins can't be
# swapped in place, so each flop is rebuilt under its own name.
swapped = collections.Counter()
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    if master not in TWINS:
        if re.match(r"sg13g2_(df|dl)", master):
            sys.exit(f"{inst.getName()} is a {master}, which has no scan twin")
        continue
    name = inst.getName()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    twin = odb.dbInst_create(block, db.findMaster(TWINS[master]), name)
    for pin, net in connections.items():
        twin.findITerm(pin).connect(net)
    twin.findITerm("SCE").connect(scan_enable)
    swapped[master] += 1

for master, count in sorted(swapped.items()):
    print(f"{count} {master} to {TWINS[master]}")
print(f"Swapped {sum(swapped.values())} flops")
if not swapped:
    sys.exit("no flops found")

odb.write_db(db, target)
print(f"Wrote {target}")
