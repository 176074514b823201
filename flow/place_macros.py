# Macro placement of fbc
import re
import os
import sys

import odb

# Bands from north to south
# R0 puts a macro's pins on the south edge, MX on the north edge. The logic
# bands share the rows left by the macros in the ratio of BAND_WEIGHTS.
BANDS = [
    ("logic", "north", 110),
    ("macro", "u_acc_i", "R0"),
    ("logic", "correlator", 150),
    ("macro", "u_acc_q", "MX"),
    ("macro", "u_tap_bank0", "R0"),
    ("logic", "lanes 0 and 1", 320),
    ("macro", "u_hist_bank0", "MX"),
    ("logic", "centre", 80),
    ("macro", "u_hist_bank1", "R0"),
    ("logic", "lanes 2 and 3", 320),
    ("macro", "u_tap_bank1", "MX"),
]
if os.environ.get("BAND_WEIGHTS"):
    weights = [float(value) for value in os.environ["BAND_WEIGHTS"].split()]
    logic = [index for index, band in enumerate(BANDS) if band[0] == "logic"]
    if len(weights) != len(logic):
        sys.exit(f"BAND_WEIGHTS has {len(weights)} values for {len(logic)} logic bands")
    for index, weight in zip(logic, weights):
        BANDS[index] = ("logic", BANDS[index][1], weight)
MASTERS = {
    "u_acc_i": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_acc_q": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_tap_bank0": "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "u_tap_bank1": "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "u_hist_bank0": "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "u_hist_bank1": "RM_IHPSG13_1P_64x64_c2_bm_bist",
}

# Keep-outs in um
HALO = 2.0
PIN_KEEPOUT = 12.0
CHANNEL_DENSITY = float(os.environ["CHANNEL_DENSITY"])
STACK_CHANNEL_DENSITY = float(os.environ["STACK_CHANNEL_DENSITY"])
STACK = ("u_acc_q", "u_tap_bank0")

# Pin edges on the routing grid
# The global router's GCell is 15 Metal2 pitches (7.2 um) from the die
# origin. Each pin edge is put this far inside the macro from a GCell
# boundary, which moves the macro off the row grid by less than a GCell.
GCELL = 7.2
PIN_EDGE_OFFSET = os.environ["PIN_EDGE_OFFSET"]

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
core = block.getCoreArea()
row = block.getRows()[0]
site_width = row.getSite().getWidth()
row_height = row.getSite().getHeight()


def um(value):
    return value / microns


# Find the macros
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    match = re.search(r"\b(u_acc_[iq]|u_tap_bank\d|u_hist_bank\d)\b", inst.getName())
    if not match:
        sys.exit(f"macro {inst.getName()} belongs to no band")
    wrapper = match.group(1)
    if wrapper in macros:
        sys.exit(f"two macros in {wrapper}: {macros[wrapper].getName()} and {inst.getName()}")
    if inst.getMaster().getName() != MASTERS.get(wrapper):
        sys.exit(f"{inst.getName()} is a {inst.getMaster().getName()}, expected {MASTERS.get(wrapper)}")
    macros[wrapper] = inst
missing = set(MASTERS) - set(macros)
if missing:
    sys.exit(f"macros not found: {sorted(missing)}")
print(f"Found {len(macros)} macros")

# Share the free rows between the logic bands
# Each macro takes whole rows and sits on the row grid, so that no rail runs
# under its edge.
rows = core.dy() // row_height
macro_rows = {name: -(-macros[name].getMaster().getHeight() // row_height) for name in macros}
free = rows - sum(macro_rows.values())
weights = {band[1]: band[2] for band in BANDS if band[0] == "logic"}
if free <= 0:
    sys.exit(f"the core has {rows} rows, fewer than the macros' {sum(macro_rows.values())}")
shares = {name: free * weight / sum(weights.values()) for name, weight in weights.items()}
logic_rows = {name: int(share) for name, share in shares.items()}
for name in sorted(shares, key=lambda name: int(shares[name]) - shares[name])[:free - sum(logic_rows.values())]:
    logic_rows[name] += 1

# Place from north to south
top = core.yMin() + rows * row_height
halo = int(HALO * microns)
keepout = int(PIN_KEEPOUT * microns)
gcell = int(round(GCELL * microns))
ceiling = None
for kind, name, value in BANDS:
    if kind == "logic":
        bottom = top - logic_rows[name] * row_height
        print(f"band {name}: {um(bottom):.2f} to {um(top):.2f} um, {logic_rows[name]} rows")
        top = bottom
        ceiling = None
        continue
    inst = macros[name]
    master = inst.getMaster()
    bottom = top - macro_rows[name] * row_height
    x = core.xMin() + (core.dx() - master.getWidth()) // 2 // site_width * site_width
    y = bottom

    # Align the pin edge
    # Of the two aligned places, take the nearer one that clears the macro
    # stacked above. A macro on the core's south edge stays there, because
    # a sliver of rows below it would hold cells.
    if PIN_EDGE_OFFSET and y > core.yMin():
        offset = int(round(float(PIN_EDGE_OFFSET) * microns))
        height = master.getHeight()
        edge = y if value == "R0" else y + height
        aligned = offset if value == "R0" else gcell - offset
        below = edge - (edge - aligned) % gcell
        choices = sorted((below - edge, below + gcell - edge), key=abs)
        if ceiling is not None:
            choices = [shift for shift in choices if y + shift + height + halo <= ceiling]
        if not choices:
            sys.exit(f"{name}: no aligned place clears the macro above")
        y += choices[0]
        print(f"{name}: pin edge moved {um(choices[0]):+.2f} um to {um(edge + choices[0]):.2f} um")
    inst.setOrient(value)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{name}: {inst.getName()} {value} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) "
          f"to ({um(box.xMax()):.2f}, {um(box.yMax()):.2f}) um")

    # Add the halo and pin-edge keep-out
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    if value == "R0":
        soft = odb.dbBlockage_create(block, box.xMin(), box.yMin() - halo - keepout, box.xMax(), box.yMin() - halo)
    else:
        soft = odb.dbBlockage_create(block, box.xMin(), box.yMax() + halo, box.xMax(), box.yMax() + halo + keepout)
    soft.setSoft()

    # Thin out the channels beside the macro
    # Every north-south wire detours through these channels, because the macro
    # blocks Metal1 to Metal4, so cells there are held to a low density.
    density = STACK_CHANNEL_DENSITY if name in STACK else CHANNEL_DENSITY
    for left, right in ((core.xMin(), box.xMin() - halo), (box.xMax() + halo, core.xMax())):
        if right - left > 0 and density < 100:
            channel = odb.dbBlockage_create(block, left, box.yMin() - halo, right, box.yMax() + halo)
            channel.setMaxDensity(density)
    top = bottom
    ceiling = box.yMin() - halo

if top != core.yMin():
    sys.exit("the bands do not fill the core")

odb.write_db(db, target)
print(f"Wrote {target}")
