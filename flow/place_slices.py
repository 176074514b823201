# Slice placement of the MAC lanes
import collections
import csv
import math
import os
import re
import sys

import odb

# Register groups from the tap bank's pin edge to the history bank's
# Each group gets its rows at a fraction of the band's height. The capture
# registers sit at the pin edges instead, beside the DOUT pins that feed them.
GROUPS = [
    ("operand", ["operand_tap"], 0.12),
    ("product", ["product_sum_i", "product_carry_i", "product_sum_q", "product_carry_q"], 0.40),
    ("accumulator", ["accum_i", "accum_q"], 0.62),
    ("operand", ["operand_booth_i", "operand_booth_q"], 0.80),
]
CAPTURE = {"capture_tap": "tap", "capture_hist": "hist"}

# Spacing of a scripted flop, in flop widths, so that logic fits between
SPREAD = 1.6
HALO = 2.0

LANE = re.compile(r"\bu_lane(\d+)\.(\w+?)_reg(?:\\\[(\d+)\\\])?$")

source, target, report = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
core = block.getCoreArea()


def um(value):
    return value / microns


# Find each lane's registers
lanes = collections.defaultdict(lambda: collections.defaultdict(dict))
for inst in block.getInsts():
    match = LANE.search(inst.getName())
    if match:
        lane, register, bit = match.groups()
        lanes[int(lane)][register][int(bit or 0)] = inst
if not lanes:
    sys.exit("no lane registers found")
wanted = set(CAPTURE) | {name for _, names, _ in GROUPS for name in names}
for lane, registers in sorted(lanes.items()):
    missing = wanted - set(registers)
    if missing:
        sys.exit(f"lane {lane} lacks the registers {sorted(missing)}")
    print(f"lane {lane}: " + ", ".join(f"{name} {len(registers[name])}" for name in sorted(wanted)))


def data_pin(flop):
    """The macro DOUT pin that drives a capture flop."""
    net = flop.findITerm("D").getNet()
    if net is not None:
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock() and "DOUT" in iterm.getMTerm().getName():
                return iterm
    sys.exit(f"{flop.getName()} is not fed by a macro DOUT pin")


# Occupied sites by row
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append(row)
taken = collections.defaultdict(list)


def place(inst, x, y):
    """Place a flop at the free site nearest to x in the row at y."""
    width = inst.getMaster().getWidth()
    segments = rows.get(y)
    if not segments:
        sys.exit(f"no row at {um(y):.2f} um for {inst.getName()}")
    for step in range(0, 400):
        for candidate in (x + step * site_width, x - step * site_width):
            for row in segments:
                box = row.getBBox()
                origin = box.xMin() + (candidate - box.xMin()) // site_width * site_width
                if origin < box.xMin() or origin + width > box.xMax():
                    continue
                if any(origin < end and start < origin + width for start, end in taken[y]):
                    continue
                taken[y].append((origin, origin + width))
                inst.setOrient(row.getOrient())
                inst.setLocation(origin, y)
                inst.setPlacementStatus("FIRM")
                return origin
    sys.exit(f"no free site near {um(x):.2f}, {um(y):.2f} um for {inst.getName()}")


sites = []
for lane, registers in sorted(lanes.items()):
    # Find the banks and band from the capture registers' data pins
    pins = {kind: [data_pin(flop) for flop in registers[name].values()] for name, kind in CAPTURE.items()}
    banks = {kind: {pin.getInst() for pin in found} for kind, found in pins.items()}
    if any(len(found) != 1 for found in banks.values()):
        sys.exit(f"lane {lane} takes data from more than one bank of a kind")
    edges = {}
    for kind, found in banks.items():
        bank = next(iter(found))
        box = bank.getBBox()
        edges[kind] = box.yMin() if bank.getOrient() == "R0" else box.yMax()
    xs = [pin.getBBox().xCenter() for found in pins.values() for pin in found]
    left, right = min(xs), max(xs)
    tap_side = edges["tap"]
    direction = 1 if edges["hist"] > tap_side else -1
    halo = int(HALO * microns)

    # List the band's rows from the tap bank's edge to the history bank's
    first = tap_side + direction * halo
    last = edges["hist"] - direction * halo
    band = sorted((y for y in rows if min(first, last) <= y and y + row_height <= max(first, last)),
                  key=lambda y: direction * y)
    print(f"lane {lane}: band {um(min(first, last)):.2f} to {um(max(first, last)):.2f} um, {len(band)} rows, "
          f"x {um(left):.2f} to {um(right):.2f} um")

    # Place capture registers beside their pins, in two rows at the pin edge
    for name, kind in CAPTURE.items():
        edge_rows = band[:2] if kind == "tap" else band[-2:][::-1]
        for bit, flop in sorted(registers[name].items()):
            pin = data_pin(flop)
            x = pin.getBBox().xCenter() - flop.getMaster().getWidth() // 2
            y = edge_rows[bit % 2]
            origin = place(flop, x, y)
            sites.append((flop.getName(), lane, name, bit, um(origin), um(y)))

    # Place other registers in bit-ordered rows, every other row
    flop_width = max(flop.getMaster().getWidth() for group in registers.values() for flop in group.values())
    per_row = max(1, int((right - left) / (flop_width * SPREAD)))
    for _, names, fraction in GROUPS:
        index = int(fraction * (len(band) - 1))
        for name in names:
            bits = sorted(registers[name].items())
            count = math.ceil(len(bits) / per_row)
            pitch = (right - left) / math.ceil(len(bits) / count)
            for position, (bit, flop) in enumerate(bits):
                row = band[min(index + 2 * (position % count), len(band) - 1)]
                x = int(left + (position // count) * pitch)
                origin = place(flop, x, row)
                sites.append((flop.getName(), lane, name, bit, um(origin), um(row)))
            index += 2 * count

os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w", newline="") as channel:
    writer = csv.writer(channel)
    writer.writerow(["instance", "lane", "register", "bit", "x_um", "y_um"])
    writer.writerows(sites)
print(f"Placed {len(sites)} lane registers, sites in {report}")

odb.write_db(db, target)
print(f"Wrote {target}")
