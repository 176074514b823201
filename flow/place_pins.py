# Pin placement of fbc
import re
import sys

import odb

# Pin shapes in um
PIN_WIDTH = 0.24
PIN_LENGTH = 0.8
NORTH_PITCH = 3.84
SIDE_PITCH_LIMIT = 2.1

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
microns = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / microns


def dbu(value):
    return int(round(value * microns))


def bus(name, width):
    return [f"{name}[{bit}]" for bit in reversed(range(width))]


def stream(prefix):
    return [f"{prefix}_valid"] + bus(f"{prefix}_i", 12) + bus(f"{prefix}_q", 12)


def add_pin(name, layer, x1, y1, x2, y2):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"port {name} not found")
    if term.getBPins():
        sys.exit(f"port {name} is placed twice")
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, tech.findLayer(layer), x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")


# Find the centre band between the history banks
banks = {}
for inst in block.getInsts():
    match = re.search(r"\bu_hist_bank(\d)\b", inst.getName())
    if match and inst.getMaster().isBlock():
        banks[int(match.group(1))] = inst.getBBox()
if sorted(banks) != [0, 1]:
    sys.exit("history banks not found")
centre_top = banks[0].yMin()
centre_bottom = banks[1].yMax()
print(f"Centre band from {um(centre_bottom):.2f} to {um(centre_top):.2f} um")

# Place the west and east edges on Metal3
# Receive streams sit in the upper half and transmit streams in the lower half,
# so both flow straight across the centre band.
half_width = dbu(PIN_WIDTH / 2)
length = dbu(PIN_LENGTH)
track = tech.findLayer("Metal3").getPitchY()
sides = {
    "west": stream("cnv_rx") + stream("cnv_tx"),
    "east": stream("rpt_rx") + stream("rpt_tx"),
}
for side, names in sides.items():
    pitch = (centre_top - centre_bottom) // (len(names) + 1) // track * track
    pitch = min(pitch, dbu(SIDE_PITCH_LIMIT) // track * track)
    first = (centre_top + centre_bottom) // 2 + pitch * (len(names) - 1) // 2
    first = first // track * track
    for index, name in enumerate(names):
        y = first - index * pitch
        if side == "west":
            add_pin(name, "Metal3", die.xMin(), y - half_width, die.xMin() + length, y + half_width)
        else:
            add_pin(name, "Metal3", die.xMax() - length, y - half_width, die.xMax(), y + half_width)
    print(f"{side}: {len(names)} pins on Metal3 from {um(first):.2f} um down, pitch {um(pitch):.2f} um")

# Place the north edge on Metal4
# The core clock and reset sit over the east channel, so that the clock trunk
# runs straight down the channel and not round the end of u_acc_i.
macro_east = max(inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().isBlock())
channel_centre = (macro_east + block.getCoreArea().xMax()) // 2
ahb = (["hclk", "hresetn", "ahb_hsel"] + bus("ahb_haddr", 12) + bus("ahb_htrans", 2) + ["ahb_hwrite"]
       + bus("ahb_hsize", 3) + bus("ahb_hburst", 3) + bus("ahb_hprot", 4) + ["ahb_hready"]
       + bus("ahb_hwdata", 32) + bus("ahb_hrdata", 32) + ["ahb_hreadyout", "ahb_hresp"])
core = ["core_rst_n", "core_clk"]
scan = (["scan_en", "test_mode"] + [f"scan_in[{chain}]" for chain in range(13)]
        + [f"scan_out[{chain}]" for chain in range(13)])
groups = [(ahb, 0.30), (scan, 0.75), (core, (channel_centre - die.xMin()) / die.dx())]
track = tech.findLayer("Metal4").getPitchX()
pitch = dbu(NORTH_PITCH) // track * track
end = die.xMin()
for names, fraction in groups:
    first = die.xMin() + int(die.dx() * fraction) - pitch * (len(names) - 1) // 2
    first = first // track * track
    if first < end:
        sys.exit("north pin groups overlap")
    for index, name in enumerate(names):
        x = first + index * pitch
        add_pin(name, "Metal4", x - half_width, die.yMax() - length, x + half_width, die.yMax())
    end = first + pitch * len(names)
    print(f"north: {len(names)} pins on Metal4 from {um(first):.2f} to {um(end - pitch):.2f} um")
if end > die.xMax():
    sys.exit("north pins run past the die")

# Check that every port is placed
unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins()]
if unplaced:
    sys.exit(f"ports without a pin: {unplaced}")

odb.write_db(db, target)
print(f"Wrote {target}")
