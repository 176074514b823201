# Channel buffers of fbc
import os
import sys

import odb

BUFFER = "sg13g2_buf_4"
CLOCK_PINS = {"CLK", "GCLK", "A_CLK", "B_CLK"}
MACRO_MASTERS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
if os.environ["CHANNEL_BUFFERS"] == "0":
    odb.write_db(db, target)
    print(f"Channel buffers are off; wrote {target} unchanged")
    sys.exit(0)
core = block.getCoreArea()
buffer_master = db.findMaster(BUFFER)
if buffer_master is None:
    sys.exit(f"{BUFFER} not found")


def pin_point(term):
    """The location of an instance pin or a block pin."""
    if isinstance(term, odb.dbITerm):
        found, x, y = term.getAvgXY()
        if not found:
            box = term.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        return x, y
    box = term.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def side(term, macro):
    """North, south or None (beside the macro) of one pin."""
    box = macro.getBBox()
    if isinstance(term, odb.dbITerm) and term.getInst() == macro:
        return "south" if macro.getOrient() == "R0" else "north"
    x, y = pin_point(term)
    if y >= box.yMax():
        return "north"
    if y <= box.yMin():
        return "south"
    return None


def is_driver(term):
    if isinstance(term, odb.dbITerm):
        return term.isOutputSignal()
    return term.getIoType() == "INPUT"


def channel_slots(left, right, box):
    """Buffer sites in a channel beside a macro, nearest the macro first."""
    row = block.getRows()[0]
    row_height = row.getSite().getHeight()
    site_width = row.getSite().getWidth()
    origin_y = row.getOrigin()[1]
    pitch = (buffer_master.getWidth() // site_width + 2) * site_width
    first_row = (box.yMin() - origin_y) // row_height + 1
    last_row = (box.yMax() - origin_y) // row_height - 1
    columns = []
    x = left + 6 * site_width
    while x + buffer_master.getWidth() < right - 6 * site_width:
        columns.append(x - (x - core.xMin()) % site_width)
        x += pitch
    if left < box.xMin():
        columns.reverse()
    return [(column, origin_y + number * row_height) for column in columns
            for number in range(first_row, last_row + 1)]


# Find the macros
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() in MACRO_MASTERS]
if len(macros) != 6:
    sys.exit(f"expected six macros, found {len(macros)}")
macros.sort(key=lambda inst: -inst.getBBox().yMin())

# Split every crossing net, macro by macro from north to south
# The global router routes a net with pins north and south of a macro over
# it rather than detour several hundred microns, so a buffer in the nearer
# channel turns the detour into two short routes.
count = 0
for macro in macros:
    box = macro.getBBox()
    crossing = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.isSpecial():
            continue
        terms = list(net.getITerms()) + list(net.getBTerms())
        if len(terms) < 2 or any(isinstance(t, odb.dbITerm) and t.getMTerm().getName() in CLOCK_PINS
                                 for t in terms):
            continue
        drivers = [t for t in terms if is_driver(t)]
        if len(drivers) != 1:
            continue
        driver_side = side(drivers[0], macro)
        if driver_side is None:
            continue
        far = [t for t in terms if t is not drivers[0] and side(t, macro) not in (None, driver_side)]
        if far:
            crossing.append((net, drivers[0], far))

    # Insert one buffer a crossing net, in the channel nearer its pins
    # The buffers of each channel fill it row by row, so that legalization
    # does not push them out over the macro's span.
    slots = {"west": channel_slots(core.xMin(), box.xMin(), box), "east": channel_slots(box.xMax(), core.xMax(), box)}
    for net, driver, far in crossing:
        points = [pin_point(t) for t in [driver] + far]
        mean_x = sum(x for x, _ in points) // len(points)
        channel = "west" if mean_x < (box.xMin() + box.xMax()) // 2 else "east"
        if not slots[channel]:
            channel = "east" if channel == "west" else "west"
        if not slots[channel]:
            sys.exit(f"the channels beside {macro.getName()} have no room for more buffers")
        x, y = slots[channel].pop(0)
        count += 1
        buffer = odb.dbInst_create(block, buffer_master, f"channel_buffer_{count}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        far_net = odb.dbNet_create(block, f"channel_net_{count}")
        far_net.setSigType("SIGNAL")
        for term in far:
            term.disconnect()
            term.connect(far_net)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(far_net)
    print(f"{macro.getName()}: {len(crossing)} crossing nets buffered in its channels")

# Join the buffers' supplies
for inst in block.getInsts():
    if inst.getName().startswith("channel_buffer_"):
        for iterm in inst.getITerms():
            if iterm.getSigType() == "POWER":
                iterm.connect(block.findNet("VDD"))
            elif iterm.getSigType() == "GROUND":
                iterm.connect(block.findNet("VSS"))

print(f"Inserted {count} channel buffers")
odb.write_db(db, target)
print(f"Wrote {target}")
