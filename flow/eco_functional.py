# Functional ECO on the routed database
import bisect
import collections
import csv
import json
import math
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

env = os.environ
MAX_FANOUT = 8
FILLERS = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
CLOCK_PINS = {"CLK"}

tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def fail(text):
    print(f"ECO: {text}")
    sys.exit(1)


def db_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


# Open the release database at its corners
tcl("source flow/open_design.tcl")
tcl(f"open_design {env['ECO_INPUT']}")
db = openroad.get_db()
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
insts_by_name = {plain(inst.getName()): inst for inst in block.getInsts()}
before = {name: (inst.getMaster().getName(), inst.getLocation()) for name, inst in insts_by_name.items()}
release_nets = {net.getName() for net in block.getNets()}
print(f"ECO: read {len(before)} cells from {env['ECO_INPUT']}")


# Read a netlist written by Yosys as JSON
class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{net.get('offset', 0) + index}]"
                    if bit not in self.names or (self.names[bit].startswith("$") and not label.startswith("$")):
                        self.names[bit] = label
        self.bit_of = {label: bit for bit, label in self.names.items()}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] == "input":
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    self.drivers[bit] = ("port", label)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"][pin]
        return bits[0] if len(bits) == 1 else None


def is_flop(cell_type):
    return re.match(r"sg13g2_s?df", cell_type) is not None


def is_gate(cell_type):
    return re.match(r"sg13g2_s?lgcp", cell_type) is not None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# Find the new registers of the resynthesized netlist
synth = Netlist(env["ECO_SYNTH_JSON"], "fbc")
new_flops = sorted(name for name, cell in synth.cells.items() if is_flop(cell["type"]) and name not in insts_by_name)
if not new_flops:
    fail("the resynthesized netlist has no new register")
print(f"ECO: {len(new_flops)} new registers: {', '.join(new_flops[:3])} ...")

# Collect their fan-in cones
# A cone ends at a register or macro of the release, at a port, or at a new
# register. A clock gate comes along when it clocks new registers only.
copied = {}
pending = list(new_flops)
while pending:
    name = pending.pop()
    if name in copied:
        continue
    cell = synth.cells[name]
    copied[name] = cell
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] != "input":
            continue
        for bit in bits:
            if not isinstance(bit, int) or bit not in synth.drivers:
                continue
            driver = synth.drivers[bit]
            if driver[0] == "port":
                continue
            source = synth.cells[driver[1]]
            if is_flop(source["type"]) or source["type"].startswith("RM_IHPSG13"):
                if driver[1] not in insts_by_name and driver[1] not in copied:
                    pending.append(driver[1])
                continue
            if pin in CLOCK_PINS:
                if not is_gate(source["type"]):
                    fail(f"{name} has a clock from {driver[1]}, which is no clock gate")
                sinks = synth.loads[synth.pin_bit(driver[1], "GCLK")]
                if all(sink in new_flops for sink, _ in sinks):
                    pending.append(driver[1])
                continue
            pending.append(driver[1])
print(f"ECO: {len(copied)} cells in the new cones")


# Synthesized patch of the changed registers
patch = Netlist(env["ECO_PATCH_JSON"], env.get("ECO_PATCH_TOP", "fbc_eco1_patch"))
binding = json.load(open(env["ECO_PATCH_BINDING"]))


def expand(entry, width):
    names = []
    for index in range(width):
        for key in ("net", "pin"):
            if key in entry:
                label = entry[key].replace("*", str(index + entry.get("offset", 0)))
                names.append((key, label))
    return names


# Bind the patch's ports
# Each input names a net of the resynthesized netlist or a register pin of
# the release, and each output a register pin that it takes over.
patch_inputs = {}
patch_outputs = {}
for port_name, port in patch.ports.items():
    table = binding["inputs"] if port["direction"] == "input" else binding["outputs"]
    if port_name not in table:
        fail(f"patch port {port_name} has no binding")
    for bit, target in zip(port["bits"], expand(table[port_name], len(port["bits"]))):
        (patch_inputs if port["direction"] == "input" else patch_outputs)[bit] = target


# Find the release net that carries a resynthesized net
def release_root(label):
    if label not in synth.bit_of:
        fail(f"net {label} is not in the resynthesized netlist")
    driver = synth.drivers.get(synth.bit_of[label])
    if driver is None:
        fail(f"net {label} has no driver")
    if driver[0] == "port":
        term = block.findBTerm(driver[1])
        if term is None or term.getNet() is None:
            fail(f"port {driver[1]} not found")
        return term.getNet()
    return driver_net(driver[1], driver[2])


def driver_net(cell_name, pin):
    inst = insts_by_name.get(cell_name)
    if inst is None:
        return None
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{cell_name}/{pin} is not connected in the release")
    return iterm.getNet()


# Choose a net of the root's buffer tree with room for more loads
def net_with_room(root, position, count=1):
    best = None
    pending = [root]
    while pending:
        net = pending.pop()
        sinks = loads(net)
        driver = net.getFirstOutput()
        if len(sinks) + count <= MAX_FANOUT:
            # A port's own net is taken last, and its new loads then get a
            # buffer of their own, since a port meets logic only through one
            if driver is not None:
                x, y = center(driver.getInst())
                distance = abs(x - position[0]) + abs(y - position[1])
            else:
                distance = 1e12
            if best is None or distance < best[0]:
                best = (distance, net)
        for iterm in sinks:
            inst = iterm.getInst()
            if is_buffer(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return None if best is None else best[1]


# Build the list of cells to add
# Each entry holds the master, the instance name and, for each pin, a signal
# key: ("bit", source, bit) inside the change, or ("root", net) and
# ("pin", name) at its edge.
added = []
signals = {}


def signal_for(netlist, tag, bit, inputs):
    if bit in inputs:
        return inputs[bit]
    driver = netlist.drivers.get(bit)
    if driver is not None and driver[0] == "cell" and (tag, driver[1]) in added_names:
        return ("bit", tag, bit)
    if driver is None:
        fail(f"{tag} net {netlist.names.get(bit)} has no driver")
    if driver[0] == "port":
        return ("net", driver[1])
    label = netlist.names[bit]
    return ("net", label)


added_names = set()
for name in copied:
    added_names.add(("synth", name))
for name in patch.cells:
    added_names.add(("patch", name))

for name, cell in sorted(copied.items()):
    master = SCAN_TWINS.get(cell["type"], cell["type"])
    if is_flop(cell["type"]):
        instance = name
    elif is_gate(cell["type"]):
        instance = f"eco1_gate_{len(added)}"
    else:
        instance = f"eco1_cell_{len(added)}"
    added.append({"tag": "synth", "source": name, "master": master, "name": instance, "cell": cell, "netlist": synth})
for name, cell in sorted(patch.cells.items()):
    added.append({"tag": "patch", "source": name, "master": cell["type"], "name": f"eco1_patch_{len(added)}",
                  "cell": cell, "netlist": patch})
print(f"ECO: {len(added)} cells to add ({len(copied)} from the resynthesized cones, {len(patch.cells)} from the patch)")

# Resolve the edge signals to release nets
# A register of the resynthesized netlist that is new has no release net yet:
# its output is a bit of the change.
synth_bit_owner = {}
for entry in added:
    if entry["tag"] == "synth":
        for pin, bits in entry["cell"]["connections"].items():
            if entry["cell"]["port_directions"][pin] == "output":
                for bit in bits:
                    synth_bit_owner[bit] = entry

# Find the bands of rows between the banks
core = block.getCoreArea()
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
spans = []
for box in sorted(macro_boxes, key=lambda box: box.yMin()):
    if spans and box.yMin() - spans[-1][1] < 10 * units:
        spans[-1][1] = max(spans[-1][1], box.yMax())
    else:
        spans.append([box.yMin(), box.yMax()])


def band_of(y):
    band = 0
    for low, high in spans:
        if y >= (low + high) / 2:
            band += 1
    return band


def band_range(band):
    low = spans[band - 1][1] if band > 0 else core.yMin()
    high = spans[band][0] if band < len(spans) else core.yMax()
    return low, high


# Estimate the place of every new cell
# Each cell starts at the mean of the release pins it joins, and cells joined
# only to new cells move to the mean of their neighbours.
anchors = collections.defaultdict(list)
neighbours = collections.defaultdict(set)
pin_users = collections.defaultdict(list)


def edge_anchor(kind, label):
    if kind == "pin":
        inst_name, pin = label.rsplit("/", 1)
        inst = insts_by_name.get(inst_name)
        if inst is None:
            fail(f"register {inst_name} is not in the release")
        return center(inst)
    if label in synth.bit_of and synth.bit_of[label] in synth_bit_owner:
        return None
    net = release_root(label)
    if net is None:
        return None
    driver = net.getFirstOutput()
    if driver is None:
        term = net.getBTerms()
        box = list(term)[0].getBBox() if term else None
        return None if box is None else ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return center(driver.getInst())


# A cell that takes over a register pin of the release is placed beside the
# pin's old driver when that is a logic cell in the register's band, so that
# the select drives the wire in its place. Placed beside the register, a
# select left an a22oi_1 driving the wire and missed setup by 0.08 ns.
# Placed beside a release buffer, it drove the buffer's long wire with
# drive 1 and missed by 0.19 ns.
bit_cells = collections.defaultdict(list)
pinned = {}
for index, entry in enumerate(added):
    cell = entry["cell"]
    netlist = entry["netlist"]
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if pin in CLOCK_PINS and entry["tag"] == "synth":
                continue
            key = (entry["tag"], bit)
            if entry["tag"] == "patch" and bit in patch_inputs:
                point = edge_anchor(*patch_inputs[bit])
                if point is None:
                    kind, label = patch_inputs[bit]
                    key = ("synth", synth.bit_of[label])
                else:
                    anchors[index].append(point)
                    continue
            elif entry["tag"] == "patch" and bit in patch_outputs:
                anchors[index].append(edge_anchor(*patch_outputs[bit]))
                pinned[index] = anchors[index][-1]
                inst_name, register_pin = patch_outputs[bit][1].rsplit("/", 1)
                source = insts_by_name[inst_name].findITerm(register_pin).getNet().getFirstOutput()
                if source is not None and not is_buffer(source.getInst().getMaster().getName()) \
                        and band_of(center(source.getInst())[1]) == band_of(pinned[index][1]):
                    pinned[index] = center(source.getInst())
                continue
            elif entry["tag"] == "synth" and cell["port_directions"][pin] == "input" and bit not in synth_bit_owner:
                driver = synth.drivers.get(bit)
                if driver is not None and not (driver[0] == "cell" and ("synth", driver[1]) in added_names):
                    point = edge_anchor("net", synth.names[bit])
                    if point is not None:
                        anchors[index].append(point)
                    continue
            bit_cells[key].append(index)
for members in bit_cells.values():
    for first in members:
        for second in members:
            if first != second:
                neighbours[first].add(second)

positions = {}
everything = [point for points in anchors.values() for point in points]
middle = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything))
for index in range(len(added)):
    points = anchors[index]
    positions[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else middle
positions.update(pinned)
for _ in range(50):
    for index in range(len(added)):
        if index in pinned:
            continue
        points = list(anchors[index]) + [positions[other] for other in neighbours[index]]
        if points:
            positions[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

# Keep each cell in the band of its neighbours
# The banks span nearly the core's width, so the rows between two banks form
# a band, and a net between bands must detour by a side channel. The global
# router sent such nets over the banks, whose Metal4 the supply pins cover,
# and they shorted with VSS. Each cell takes the band of most of its release
# pins, or else of most of its new neighbours.
bands = {index: band_of(y) for index, (_, y) in pinned.items()}
for index in range(len(added)):
    votes = collections.Counter(band_of(y) for _, y in anchors[index])
    if votes and index not in bands:
        bands[index] = votes.most_common(1)[0][0]
for _ in range(len(added)):
    changed = False
    for index in range(len(added)):
        if index in bands:
            continue
        votes = collections.Counter(bands[other] for other in neighbours[index] if other in bands)
        if votes:
            bands[index] = votes.most_common(1)[0][0]
            changed = True
    if not changed:
        break
for index, (x, y) in positions.items():
    band = bands.get(index, band_of(y))
    low, high = band_range(band)
    margin_y = min(10 * units, (high - low) // 4)
    positions[index] = (x, min(max(y, low + margin_y), high - margin_y))
print(f"ECO: new cells by band {sorted(collections.Counter(band_of(y) for _, y in positions.values()).items())}")


# Index the fill cells by row
# Rows beside a macro are split, so one row stands for each height
row_of_y = {row.getBBox().yMin(): row for row in block.getRows()}
rows = [row_of_y[y] for y in sorted(row_of_y)]
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
if any(rows[index + 1].getBBox().yMin() - rows[index].getBBox().yMin() != row_height for index in range(len(rows) - 1)):
    fail("the rows are not one site height apart")
fill_by_row = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getName() in FILLERS:
        x, y = inst.getLocation()
        fill_by_row[y].append([x, inst.getMaster().getWidth(), inst])
for y in fill_by_row:
    fill_by_row[y].sort(key=lambda item: item[0])


# Pack each bank of new registers with the logic that only it reads
# The count's 32 flops took the places of their readback targets, spread
# over 560 um of a thin band where few fill sites are free, and its carry
# chain missed setup by 2.7 ns. The new registers of one name, with every new
# cell whose loads all lie among them, get one target: the place nearest
# their mean whose window of twice their area is at least 80% fill. Each
# cell is then packed into the room nearest that target. At half fill in a
# window of four times their area, the count packed at the edge of a full
# region and its chain missed setup by 0.3 ns.
def source_key(entry, bit):
    if entry["tag"] == "patch" and bit in patch_inputs:
        kind, label = patch_inputs[bit]
        if kind == "net" and label in synth.bit_of:
            return ("synth", synth.bit_of[label])
        return None
    return (entry["tag"], bit)


driver_of_bit = {}
for index, entry in enumerate(added):
    for pin, bits in entry["cell"]["connections"].items():
        if entry["cell"]["port_directions"][pin] == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driver_of_bit[(entry["tag"], bit)] = index
loads_of = collections.defaultdict(set)
for index, entry in enumerate(added):
    for pin, bits in entry["cell"]["connections"].items():
        if entry["cell"]["port_directions"][pin] == "output":
            continue
        for bit in bits:
            key = source_key(entry, bit) if isinstance(bit, int) else None
            if key in driver_of_bit:
                loads_of[driver_of_bit[key]].add(index)
register_banks = collections.defaultdict(set)
for index, entry in enumerate(added):
    if entry["tag"] == "synth" and is_flop(entry["cell"]["type"]):
        register_banks[re.sub(r"\[\d+\]$", "", entry["name"])].add(index)


fill_index = {}


def fill_between(y, left, right):
    if y not in fill_index:
        items = fill_by_row.get(y, [])
        sums = [0]
        for _, width, _ in items:
            sums.append(sums[-1] + width)
        fill_index[y] = ([x for x, _, _ in items], [x + width for x, width, _ in items], sums)
    starts, ends, sums = fill_index[y]
    first = bisect.bisect_right(ends, left)
    last = bisect.bisect_left(starts, right)
    if first >= last:
        return 0
    covered = sums[last] - sums[first]
    covered -= max(0, left - starts[first])
    covered -= max(0, ends[last - 1] - right)
    return covered


for base, members in sorted(register_banks.items()):
    if len(members) < MAX_FANOUT:
        continue
    # Only logic of the bank's band joins it, and a register only when its
    # input logic lies in that band too. The saturation event register packed
    # with the count left a 3.9 ns path between bands to its input, and the
    # count's clock gate, which also clocks the carry register, stayed 350 um
    # away while that register was left out.
    band = collections.Counter(band_of(positions[index][1]) for index in members).most_common(1)[0][0]
    while True:
        joining = set()
        for index, entry in enumerate(added):
            if index in members:
                continue
            if is_flop(entry["cell"]["type"]):
                bits = entry["cell"]["connections"].get("D", [])
                source = driver_of_bit.get((entry["tag"], bits[0])) if bits and isinstance(bits[0], int) else None
                if source is not None and (source in members or band_of(positions[source][1]) == band) \
                        and loads_of[index] <= members:
                    joining.add(index)
            elif loads_of[index] and loads_of[index] <= members and band_of(positions[index][1]) == band:
                joining.add(index)
        if not joining:
            break
        members |= joining
    area = sum(db.findMaster(added[index]["master"]).getWidth() * row_height for index in members)
    mean = (sum(positions[index][0] for index in members) / len(members),
            sum(positions[index][1] for index in members) / len(members))
    low, high = band_range(band)
    band_rows = [row.getBBox().yMin() for row in rows if low <= row.getBBox().yMin() and row.getBBox().yMin() + row_height <= high]
    span = min(len(band_rows), max(1, int(math.sqrt(2 * area) // row_height)))
    width = int(2 * area / (span * row_height))
    candidates = []
    for first in range(0, len(band_rows) - span + 1):
        y = (band_rows[first] + band_rows[first + span - 1] + row_height) / 2
        for left in range(core.xMin(), core.xMax() - width + 1, 5 * units):
            candidates.append((abs(left + width / 2 - mean[0]) + abs(y - mean[1]), first, left))
    best = None
    for distance, first, left in sorted(candidates):
        window_rows = band_rows[first:first + span]
        if sum(fill_between(row_y, left, left + width) for row_y in window_rows) * row_height >= 1.6 * area:
            best = (distance, (left + width / 2, (window_rows[0] + window_rows[-1] + row_height) / 2))
            break
    if best is None:
        fail(f"no room for the bank {base}")
    for index in members:
        positions[index] = best[1]
    print(f"ECO: bank {base} of {len(members)} cells ({area / units / units:.0f} um2) packed at "
          f"({best[1][0] / units:.0f}, {best[1][1] / units:.0f}) um, {best[0] / units:.0f} um from its mean")


# Place each other new register beside the new logic that drives it, since
# its output has the whole cycle to reach its loads in another band
banked = set().union(*[members for members in register_banks.values() if len(members) >= MAX_FANOUT])
for index, entry in enumerate(added):
    if index in banked or entry["tag"] != "synth" or not is_flop(entry["cell"]["type"]):
        continue
    bits = entry["cell"]["connections"].get("D", [])
    if bits and isinstance(bits[0], int) and ("synth", bits[0]) in driver_of_bit:
        positions[index] = positions[driver_of_bit[("synth", bits[0])]]


# Index the wires on Metal2 by row
# A new cell reaches its pins through Metal2, and the router's first passes
# keep every release wire in place, so a cell placed under a release wire on
# Metal2 can only short with it. Such places are not taken. Signal routing
# starts on Metal2, so Metal1 holds only the rails.
decoder = odb.dbWireDecoder
wires_by_row = collections.defaultdict(list)
ACCESS_LAYER = "Metal2"


def add_wire_box(box):
    first = int((box[1] - rows[0].getBBox().yMin()) // row_height)
    last = int((box[3] - rows[0].getBBox().yMin()) // row_height)
    for index in range(max(first, 0), min(last, len(rows) - 1) + 1):
        wires_by_row[index].append(box)


def add_via_boxes(via, point):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == ACCESS_LAYER:
            add_wire_box((point[0] + box.xMin() - margin, point[1] + box.yMin() - margin,
                          point[0] + box.xMax() + margin, point[1] + box.yMax() + margin))


# Walk each routed net's path, keeping its Metal2 segments and vias with a
# spacing margin
# The decoder's patch rectangles can't be read from Python. Patches lie at
# the ends of segments and vias, inside the margin.
margin = int(0.35 * units)
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    walk = decoder()
    walk.begin(wire)
    layer = None
    last = None
    while True:
        code = walk.next()
        if code == decoder.END_DECODE:
            break
        if code in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = walk.getLayer().getName()
            last = None
        elif code in (decoder.POINT, decoder.POINT_EXT):
            point = walk.getPoint() if code == decoder.POINT else walk.getPoint_ext()
            if layer == ACCESS_LAYER and last is not None:
                add_wire_box((min(point[0], last[0]) - margin, min(point[1], last[1]) - margin,
                              max(point[0], last[0]) + margin, max(point[1], last[1]) + margin))
            last = (point[0], point[1])
        elif code in (decoder.TECH_VIA, decoder.VIA):
            via = walk.getTechVia() if code == decoder.TECH_VIA else walk.getVia()
            if last is not None:
                add_via_boxes(via, last)
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom

# Add the supply vias that pass through Metal2
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                if ACCESS_LAYER in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                    add_wire_box((sbox.xMin() - margin, sbox.yMin() - margin, sbox.xMax() + margin, sbox.yMax() + margin))
            elif sbox.getTechLayer().getName() == ACCESS_LAYER:
                add_wire_box((sbox.xMin() - margin, sbox.yMin() - margin, sbox.xMax() + margin, sbox.yMax() + margin))
print(f"ECO: {sum(len(boxes) for boxes in wires_by_row.values())} {ACCESS_LAYER} shapes indexed by row")


# Sort each row's shapes for the search
row_lefts = {}
row_widest = {}
for index, boxes in wires_by_row.items():
    boxes.sort(key=lambda box: box[0])
    row_lefts[index] = [box[0] for box in boxes]
    row_widest[index] = max(box[2] - box[0] for box in boxes)


def blocked(index, left, right):
    boxes = wires_by_row.get(index)
    if not boxes:
        return 0.0
    y0 = rows[index].getBBox().yMin() + margin
    y1 = rows[index].getBBox().yMin() + row_height - margin
    lefts = row_lefts[index]
    first = bisect.bisect_left(lefts, left - row_widest[index])
    last = bisect.bisect_left(lefts, right)
    spans = sorted((max(box[0], left), min(box[2], right)) for box in boxes[first:last]
                   if box[2] > left and box[1] < y1 and box[3] > y0)
    covered = 0
    end = left
    for start, stop in spans:
        if stop > end:
            covered += stop - max(start, end)
            end = stop
    return covered / (right - left)


# Find the best run of fill cells wide enough for a master
# A place costs its distance from the target, plus up to 20 um for
# the share of its width under release Metal2 wires. Places outside the
# target's band are not taken. The cells are packed into the nearest room:
# limits on the share of new cells in a row or a square, and on the share of
# a place under Metal2, sent the count's flops 560 um apart, and its carry
# chain missed setup by 3.3 ns.
wire_cost = 20 * units


def find_room(width, target):
    best = None
    low, high = band_range(band_of(target[1]))
    row_index = min(range(len(rows)), key=lambda index: abs(rows[index].getBBox().yMin() - target[1]))
    for reach in range(0, len(rows)):
        if best is not None and reach * row_height > best[0]:
            break
        for index in {row_index - reach, row_index + reach}:
            if index < 0 or index >= len(rows):
                continue
            y = rows[index].getBBox().yMin()
            if y < low or y + row_height > high:
                continue
            fills = fill_by_row.get(y, [])
            start = 0
            while start < len(fills):
                end = start
                while end + 1 < len(fills) and fills[end + 1][0] == fills[end][0] + fills[end][1]:
                    end += 1
                left = fills[start][0]
                right = fills[end][0] + fills[end][1]
                for x in range(left, right - width + 1, site_width):
                    distance = abs(x + width / 2 - target[0]) + abs(y + row_height / 2 - target[1])
                    if best is not None and distance >= best[0]:
                        continue
                    share = blocked(index, x, x + width)
                    cost = distance + wire_cost * share
                    if best is None or cost < best[0]:
                        best = (cost, index, x)
                start = end + 1
    if best is None:
        fail("no room for a new cell")
    return best[1], best[2]


# Refill a gap with fill cells, widest first
fill_masters = [db.findMaster(name) for name in FILLERS]
refilled = 0


def refill(row, left, right):
    global refilled
    x = left
    y = row.getBBox().yMin()
    while x < right:
        for master in fill_masters:
            if master.getWidth() <= right - x:
                filler = odb.dbInst_create(block, master, f"eco1_fill_{refilled}")
                refilled += 1
                filler.setOrient(row.getOrient())
                filler.setLocation(x, y)
                filler.setPlacementStatus("PLACED")
                fill_by_row[y].append([x, master.getWidth(), filler])
                x += master.getWidth()
                break
    fill_by_row[y].sort(key=lambda item: item[0])


# Block Metal4 over the macros for global routing
# The banks' supply pins cover nearly all of Metal4 over them, and the global
# router takes pins for free tracks, so new nets were sent over the banks and
# shorted with VSS. With this blockage they cross in the side channels, as the
# release's nets do. It is taken out again before detailed routing.
bank_layer = db.getTech().findLayer("Metal4")
bank_blockages = []


def block_banks():
    for box in macro_boxes:
        bank_blockages.append(odb.dbObstruction_create(block, bank_layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def free_banks():
    while bank_blockages:
        odb.dbObstruction_destroy(bank_blockages.pop())


# Start the incremental global route
block_banks()
tcl("global_route -start_incremental")

# Place the new cells into the room of fill cells
# Only the fill cells under a new cell are removed, and the uncovered ends of
# a removed fill cell are filled again, so no release cell moves.
removed_fills = []


def take_room(inst, target):
    width = inst.getMaster().getWidth()
    row_index, x = find_room(width, target)
    row = rows[row_index]
    y = row.getBBox().yMin()
    fills = fill_by_row[y]
    covered = [item for item in fills if item[0] < x + width and item[0] + item[1] > x]
    left = min(item[0] for item in covered)
    right = max(item[0] + item[1] for item in covered)
    for item in covered:
        fills.remove(item)
        if plain(item[2].getName()) in before:
            removed_fills.append(plain(item[2].getName()))
        odb.dbInst_destroy(item[2])
    inst.setOrient(row.getOrient())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    refill(row, left, x)
    refill(row, x + width, right)


def place_cell(master, name, target):
    if block.findInst(db_name(name)) is not None:
        fail(f"{name} is already in the release")
    inst = odb.dbInst_create(block, master, db_name(name))
    take_room(inst, target)
    return inst


order = sorted(range(len(added)), key=lambda index: -db.findMaster(added[index]["master"]).getWidth())
for index in order:
    entry = added[index]
    master = db.findMaster(entry["master"])
    if master is None:
        fail(f"master {entry['master']} not found")
    entry["inst"] = place_cell(master, entry["name"], positions[index])
shifts = []
for index, entry in enumerate(added):
    x, y = entry["inst"].getLocation()
    shifts.append((abs(x - positions[index][0]) + abs(y - positions[index][1])) / units)
print(f"ECO: placed {len(added)} cells, removed {len(removed_fills)} fill cells, added {refilled} fill cells")
print(f"ECO: cells lie {sum(shifts) / len(shifts):.1f} um from their targets on average, {max(shifts):.1f} um at most")

# Make the nets inside the change
touched = {}
made_nets = {}
net_count = 0


def inner_net(tag, bit, netlist):
    global net_count
    key = (tag, bit)
    if key not in made_nets:
        label = netlist.names.get(bit, "")
        # Generated names such as _30000_ can be those of release cells, and
        # a net that shares a cell's name breaks the SPEF reader
        if tag == "synth" and not re.fullmatch(r"[$_].*", label) and block.findNet(db_name(label)) is None \
                and block.findInst(db_name(label)) is None:
            name = db_name(label)
        else:
            name = f"eco1_net_{net_count}"
            net_count += 1
        made_nets[key] = odb.dbNet_create(block, name)
    return made_nets[key]


def connect(iterm, net):
    if iterm.getNet() is not None:
        touched[iterm.getNet().getName()] = iterm.getNet()
    iterm.connect(net)
    touched[net.getName()] = net


# Clock a new sink from a leaf of its release branch
# The leaf is the nearest one with room among the leaves that clock release
# registers of the same resynthesized clock net.
# A new clock gate takes the net that feeds those leaves instead, since the
# count's gates and their buffers behind a leaf put its registers 2.844 ns
# from the clock port, over the 2.7 ns limit.
def clock_leaf(bit, position, gate=False):
    leaves = set()
    for sink, pin in synth.loads.get(bit, []):
        inst = insts_by_name.get(sink)
        if inst is not None and pin == "CLK" and is_flop(synth.cells[sink]["type"]):
            leaves.add(inst.findITerm("CLK").getNet())
    if gate:
        leaves = {net.getFirstOutput().getInst().findITerm("A").getNet() for net in leaves
                  if is_buffer(net.getFirstOutput().getInst().getMaster().getName())}
    best = None
    for net in leaves:
        if len(loads(net)) + 1 > MAX_FANOUT:
            continue
        driver = net.getFirstOutput()
        x, y = center(driver.getInst())
        distance = abs(x - position[0]) + abs(y - position[1])
        # A leaf in another band than the flop would cross a bank
        if {band_of(y)} | {band_of(iterm.getAvgXY()[2]) for iterm in loads(net)} != {band_of(position[1])}:
            distance += 10000 * units
        if best is None or distance < best[0]:
            best = (distance, net)
    if best is None:
        fail(f"no leaf of {synth.names.get(bit)} has room")
    return best[1]


# Connect every pin of the new cells
for index, entry in enumerate(added):
    inst = entry["inst"]
    cell = entry["cell"]
    netlist = entry["netlist"]
    position = center(inst)
    for pin, bits in cell["connections"].items():
        bit = bits[0]
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{entry['master']} has no pin {pin}")
        if not isinstance(bit, int):
            continue
        if entry["tag"] == "synth" and pin in CLOCK_PINS:
            driver = synth.drivers[bit]
            if driver[0] == "cell" and ("synth", driver[1]) in added_names:
                connect(iterm, inner_net("synth", bit, synth))
            else:
                connect(iterm, clock_leaf(bit, position, gate=is_gate(entry["master"])))
            continue
        output = cell["port_directions"][pin] == "output"
        if entry["tag"] == "patch" and bit in patch_outputs:
            connect(iterm, inner_net("patch", bit, patch))
            continue
        if entry["tag"] == "patch" and bit in patch_inputs:
            kind, label = patch_inputs[bit]
            if kind == "pin":
                inst_name, register_pin = label.rsplit("/", 1)
                source = insts_by_name[inst_name].findITerm(register_pin).getNet()
                net = net_with_room(source, position)
            elif label in synth.bit_of and synth.bit_of[label] in synth_bit_owner:
                net = inner_net("synth", synth.bit_of[label], synth)
            else:
                net = net_with_room(release_root(label), position)
            if net is None:
                fail(f"no net of {label} has room")
            connect(iterm, net)
            continue
        driver = netlist.drivers.get(bit)
        inside = output or (driver is not None and driver[0] == "cell" and (entry["tag"], driver[1]) in added_names)
        if inside:
            connect(iterm, inner_net(entry["tag"], bit, netlist))
            continue
        root = release_root(netlist.names[bit])
        if root is None:
            fail(f"{netlist.names[bit]} has no release net")
        net = net_with_room(root, position)
        if net is None:
            fail(f"no net of {netlist.names[bit]} has room at {entry['name']}/{pin}")
        connect(iterm, net)

# Hand the changed register pins to the patch
handed_over = collections.Counter()
for bit, (kind, label) in patch_outputs.items():
    inst_name, pin = label.rsplit("/", 1)
    iterm = insts_by_name[inst_name].findITerm(pin)
    old = iterm.getNet()
    touched[old.getName()] = old
    handed_over[old.getName()] += 1
    iterm.disconnect()
    iterm.connect(made_nets[("patch", bit)])
print(f"ECO: {len(made_nets)} new nets, {len(patch_outputs)} register inputs taken over")

# Stitch the new scan flops into the nearest chain
# The new flops go into one chain ahead of the nearest chain flop whose scan
# input net has room, in the order of a nearest-neighbour walk.
chains = collections.defaultdict(list)
with open(env["ECO_CHAINS"]) as file:
    for row in csv.DictReader(file):
        chains[int(row["chain"])].append((int(row["position"]), plain(row["instance"])))
for chain in chains.values():
    chain.sort()
scan_flops = [entry for entry in added if entry["tag"] == "synth" and is_flop(entry["cell"]["type"])]
middle = (sum(center(entry["inst"])[0] for entry in scan_flops) / len(scan_flops),
          sum(center(entry["inst"])[1] for entry in scan_flops) / len(scan_flops))


# The chain flop and the one ahead of it take the new flops' clock, so that
# the chain changes clock no more often than before. The first run placed
# core-clock flops ahead of a fabric-clock flop.
def clock_source(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = None if iterm is None else iterm.getNet()
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        iterm = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
    return None


new_clocks = {clock_source(entry["inst"]) for entry in scan_flops}
if len(new_clocks) != 1 or None in new_clocks:
    fail(f"the new scan flops have clocks {sorted(str(name) for name in new_clocks)}")
best = None
for chain_index, chain in chains.items():
    for place, (position, name) in enumerate(chain):
        inst = insts_by_name[name]
        scan_net = inst.findITerm("SCD").getNet()
        if len(loads(scan_net)) + 1 > MAX_FANOUT:
            continue
        if clock_source(inst) not in new_clocks:
            continue
        if place > 0 and clock_source(insts_by_name[chain[place - 1][1]]) not in new_clocks:
            continue
        x, y = center(inst)
        distance = abs(x - middle[0]) + abs(y - middle[1])
        if best is None or distance < best[0]:
            best = (distance, chain_index, position, name)
if best is None:
    fail("no chain flop with room on its scan input")
_, chain_index, insert_at, next_name = best
walk = []
left = list(scan_flops)
point = center(insts_by_name[next_name])
while left:
    nearest = min(left, key=lambda entry: abs(center(entry["inst"])[0] - point[0]) + abs(center(entry["inst"])[1] - point[1]))
    left.remove(nearest)
    walk.append(nearest)
    point = center(nearest["inst"])
walk.reverse()
next_scan = insts_by_name[next_name].findITerm("SCD")
previous_net = next_scan.getNet()
scan_enable = block.findBTerm("scan_en").getNet()
for entry in walk:
    inst = entry["inst"]
    connect(inst.findITerm("SCD"), previous_net)
    enable = net_with_room(scan_enable, center(inst))
    if enable is None:
        fail("no scan enable net has room")
    connect(inst.findITerm("SCE"), enable)
    previous_net = inst.findITerm("Q").getNet()
    if len(loads(previous_net)) + 1 > MAX_FANOUT:
        fail(f"{entry['name']} output has no room for the next scan input")
connect(next_scan, previous_net)
chain = chains[chain_index]
split = [index for index, (position, name) in enumerate(chain) if name == next_name][0]
chain[split:split] = [(None, entry["name"]) for entry in walk]
print(f"ECO: {len(walk)} scan flops stitched into chain {chain_index} ahead of {next_name}")
with open(env["ECO_CHAINS_OUTPUT"], "w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(["chain", "position", "instance"])
    for index in sorted(chains):
        for position, (_, name) in enumerate(chains[index]):
            writer.writerow([index, position, db_name(name)])

# Split new nets with more loads than the fanout limit
# A clock gate is copied for each group of up to eight registers, as the tree
# builder does, and a logic net gets a buffer for each group.
split_cells = []
by_instance = {entry["name"]: entry for entry in added}
pending_nets = list(made_nets.values())
while pending_nets:
    net = pending_nets.pop(0)
    sinks = loads(net)
    if len(sinks) <= MAX_FANOUT:
        continue
    if net.getFirstOutput() is None:
        fail(f"net {net.getName()} has no driver: {[plain(iterm.getInst().getName()) + '/' + iterm.getMTerm().getName() for iterm in sinks[:4]]}")
    driver = net.getFirstOutput().getInst()
    gate = is_gate(driver.getMaster().getName())
    group_size = MAX_FANOUT if gate else MAX_FANOUT - 1
    sinks.sort(key=lambda iterm: center(iterm.getInst()))
    groups = [sinks[start:start + group_size] for start in range(0, len(sinks), group_size)]
    groups.pop(0)
    for group in groups:
        target = (sum(center(iterm.getInst())[0] for iterm in group) / len(group),
                  sum(center(iterm.getInst())[1] for iterm in group) / len(group))
        if gate:
            copy = place_cell(driver.getMaster(), f"eco1_gate_{len(added) + len(split_cells)}", target)
            for iterm in driver.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    if iterm.getMTerm().getName() == "CLK":
                        source = by_instance[plain(driver.getName())]["cell"]["connections"]["CLK"][0]
                        connect(copy.findITerm("CLK"), clock_leaf(source, target, gate=True))
                    else:
                        source = net_with_room(iterm.getNet(), target) or iterm.getNet()
                        connect(copy.findITerm(iterm.getMTerm().getName()), source)
                        pending_nets.append(source)
            output = copy.findITerm("GCLK")
        else:
            copy = place_cell(db.findMaster("sg13g2_buf_2"), f"eco1_buffer_{len(added) + len(split_cells)}", target)
            connect(copy.findITerm("A"), net)
            output = copy.findITerm("X")
        branch = odb.dbNet_create(block, f"eco1_net_{net_count}")
        net_count += 1
        connect(output, branch)
        for iterm in group:
            iterm.disconnect()
            connect(iterm, branch)
        split_cells.append(copy)
    pending_nets.append(net)
print(f"ECO: {len(split_cells)} gate copies and buffers for the fanout limit")

# Buffer the output of each new clock gate
# sg13g2_slgcp_1 gave 325 ps of clock slew on eight packed registers and
# 260 ps at the slow corner on four, against 150 ps at the typical corner. As
# in the release's tree, each gate drives one buffer, placed beside the gate
# to keep the gate's own load small.
clock_buffer = db.findMaster("sg13g2_buf_8")
gates = [inst for inst in [entry["inst"] for entry in added] + split_cells if is_gate(inst.getMaster().getName())]
for gate in gates:
    output = gate.findITerm("GCLK").getNet()
    sinks = loads(output)
    buffer = place_cell(clock_buffer, f"eco1_clock_{len(split_cells)}", center(gate))
    branch = odb.dbNet_create(block, f"eco1_clock_net_{len(split_cells)}")
    for iterm in sinks:
        iterm.disconnect()
        connect(iterm, branch)
    connect(buffer.findITerm("A"), output)
    connect(buffer.findITerm("X"), branch)
    split_cells.append(buffer)
print(f"ECO: {len(gates)} clock gates drive their registers through a buffer")

# Join the supplies of the new cells
power = block.findNet("VDD")
ground = block.findNet("VSS")
for inst in [entry["inst"] for entry in added] + split_cells:
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind == "POWER":
            iterm.connect(power)
        elif kind == "GROUND":
            iterm.connect(ground)

# Repair what the change breaks
# The first clean route left the saturation event 6.7 ns late: its gates,
# all of drive 1, drove the wires between bands through the side channels,
# and the new scan flops on late leaves missed hold at their scan inputs.
# The repair works on placement parasitics, so every release cell and every
# untouched net is kept as it is, and each long wire between bands is
# buffered. New cells may be resized and buffered, and the new buffers and
# resized cells go into fill sites as the new cells did.
def supply(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(power)
        elif iterm.getSigType() == "GROUND":
            iterm.connect(ground)


new_names = {inst.getName() for inst in [entry["inst"] for entry in added] + split_cells}

# Drive the new loads of release nets from a buffer beside the driver
# The new loads of a release net can lie far from it, and the release driver
# then saw up to 0.53 pF and 3.4 ns of slew. A buffer beside the driver takes
# them over, so that the release net keeps its own wires and gains one load.
# A net whose new loads only stand in for the register pins that it handed
# to the patch needs none, since those loads lie beside the registers.
buffer_master = db.findMaster("sg13g2_buf_4")
isolated = 0
# The new loads of a port's net get a buffer beside the port's own buffer.
for net in list(touched.values()):
    driver = net.getFirstOutput()
    if net.getSigType() == "CLOCK" or (driver is not None and driver.getInst().getName() in new_names):
        continue
    far = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getName() in new_names]
    if not far or len(far) <= handed_over[net.getName()]:
        continue
    if driver is not None:
        source = tuple(driver.getAvgXY()[1:])
    else:
        kept = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getName() not in new_names]
        if not kept or not net.getBTerms():
            fail(f"net {net.getName()} has neither a driver cell nor a port with a buffer")
        source = tuple(kept[0].getAvgXY()[1:])
    buffer = odb.dbInst_create(block, buffer_master, f"eco1_drive_{isolated}")
    branch = odb.dbNet_create(block, f"eco1_drive_net_{isolated}")
    isolated += 1
    take_room(buffer, source)
    for iterm in far:
        iterm.disconnect()
        iterm.connect(branch)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(branch)
    supply(buffer)
    touched[branch.getName()] = branch
    new_names.add(buffer.getName())
print(f"ECO: {isolated} release nets drive their new loads through a buffer")
def repair(parasitics, hold):
    changed = {inst.getName() for inst in block.getInsts()
               if plain(inst.getName()) not in before and not inst.getName().startswith("eco1_fill_")}
    sizes = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getMaster().getWidth())
             for inst in block.getInsts() if inst.getName() in changed}

    # Leave the release cells on the change's nets free
    # A buffer can't go in front of a dont_touch pin, and the refusal (RSZ-3006)
    # ended repair_design on the first such net, so that the count's reset net
    # kept 4.2 ns of slew. Any of these cells that the repair resizes gets its
    # master back below.
    boundary = {iterm.getInst().getName() for net in touched.values() for iterm in net.getITerms()
                if iterm.getInst().getName() not in changed}
    tcl("set_dont_touch [get_nets *]")
    for net in touched.values():
        tcl(f"unset_dont_touch [get_nets {{{net.getName()}}}]")
    tcl("set_dont_touch [get_cells *]")
    for name in changed | boundary:
        tcl(f"unset_dont_touch [get_cells {{{name}}}]")
    tcl("report_worst_slack -max -digits 3")
    tcl("report_worst_slack -min -digits 3")

    # repair_design stops on some release nets (RSZ-3006 on u_core.u_rx_path.in_valid),
    # so it sees only the nets that new cells drive
    release_driven = [net for net in touched.values()
                      if net.getFirstOutput() is not None and net.getFirstOutput().getInst().getName() not in changed]
    for net in release_driven:
        tcl(f"set_dont_touch [get_nets {{{net.getName()}}}]")
    tcl(f"repair_design -max_wire_length {env['ECO_MAX_WIRE']} -verbose")
    for net in release_driven:
        tcl(f"unset_dont_touch [get_nets {{{net.getName()}}}]")
    tcl(f"repair_timing -setup -setup_margin {env['ECO_SETUP_MARGIN']} -skip_buffer_removal -skip_gate_cloning "
        "-skip_pin_swap -verbose")
    if hold:
        tcl("repair_timing -hold -hold_margin 0.08 -verbose")
    tcl("report_worst_slack -max -digits 3")
    tcl("report_worst_slack -min -digits 3")
    tcl("unset_dont_touch [get_cells *]")
    tcl("unset_dont_touch [get_nets *]")

    # Give resized release cells their masters back
    restored = 0
    for name in boundary:
        inst = block.findInst(name)
        master = before[plain(name)][0]
        if inst.getMaster().getName() != master:
            inst.swapMaster(db.findMaster(master))
            restored += 1
    print(f"ECO: {restored} resized release cells given their masters back")

    # Place the repair's cells
    repaired = [inst for inst in block.getInsts()
                if not (plain(inst.getName()) in before or inst.getName().startswith("eco1_fill_")
                        or (inst.getName() in sizes and sizes[inst.getName()][0] == inst.getMaster().getName()))]
    for inst in repaired:
        name = inst.getName()
        if name in sizes:
            master, (x, y), width = sizes[name]
            refill(row_of_y[y], x, x + width)
            target = (x, y)
        else:
            target = inst.getLocation()
            supply(inst)

        # Move the cell unconnected, as the new cells were placed
        pins = [(iterm, iterm.getNet()) for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL"]
        for iterm, net in pins:
            iterm.disconnect()
        take_room(inst, target)
        for iterm, net in pins:
            iterm.connect(net)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getSigType() == "SIGNAL":
                touched[net.getName()] = net
    print(f"ECO: {len(repaired)} buffers and resized cells placed by the repair on {parasitics} parasitics")


tcl("constrain")
tcl("estimate_parasitics -placement")
repair("placement", hold=True)

# Check the fanout of every touched net
for net in touched.values():
    if len(loads(net)) > MAX_FANOUT:
        fail(f"net {net.getName()} has {len(loads(net))} loads")

# Route the touched nets
# Count the nets to route that cross a bank
crossing = []
for net in touched.values():
    points = [iterm.getAvgXY()[1:] for iterm in net.getITerms() if iterm.getAvgXY()[0]]
    for box in macro_boxes:
        if any(point[1] < box.yMin() for point in points) and any(point[1] > box.yMax() for point in points) \
                and min(point[0] for point in points) < box.xMax() and max(point[0] for point in points) > box.xMin():
            crossing.append(plain(net.getName()))
            break
print(f"ECO: {len(crossing)} nets to route cross a macro: {' '.join(crossing[:8])}")

for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"ECO: {len(touched)} nets to route")
# Keep the release guides of release nets
# A release net rerouted on a new global route took detours that raised its
# slew over the limit (3.3 ns on u_core.estimate_q[4]). Each release net whose
# driver is a release cell gets its own guides back, with a box from each new
# pin to the nearest of them.
saved_guides = {}
for net in touched.values():
    driver = net.getFirstOutput()
    if net.getName() in release_nets and driver is not None and plain(driver.getInst().getName()) in before:
        saved_guides[net.getName()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox()) for guide in net.getGuides()]


def restore_guides():
    kept = 0
    for name, guides in saved_guides.items():
        net = block.findNet(name)
        if not guides:
            continue
        reaches = []
        for iterm in net.getITerms():
            if plain(iterm.getInst().getName()) in before:
                continue
            x, y = iterm.getAvgXY()[1:]
            nearest = min((box for _, _, box in guides),
                          key=lambda box: abs((box.xMin() + box.xMax()) // 2 - x) + abs((box.yMin() + box.yMax()) // 2 - y))
            middle_x = (nearest.xMin() + nearest.xMax()) // 2
            middle_y = (nearest.yMin() + nearest.yMax()) // 2
            reaches.append(odb.Rect(min(x, middle_x) - guide_margin // 2, min(y, middle_y) - guide_margin // 2,
                                    max(x, middle_x) + guide_margin // 2, max(y, middle_y) + guide_margin // 2))

        # A box over a bank would short with its supply pins, so a box that
        # only reaches over a bank's edge is cut back to it
        for number, reach in enumerate(reaches):
            low, high = reach.yMin(), reach.yMax()
            for bank in macro_boxes:
                if reach.xMin() < bank.xMax() and reach.xMax() > bank.xMin() and low < bank.yMax() and high > bank.yMin():
                    if (low + high) // 2 >= bank.yMax():
                        low = bank.yMax()
                    elif (low + high) // 2 <= bank.yMin():
                        high = bank.yMin()
            reaches[number] = odb.Rect(reach.xMin(), low, reach.xMax(), high)
        if any(reach.yMin() >= reach.yMax() or (reach.xMin() < bank.xMax() and reach.xMax() > bank.xMin()
               and reach.yMin() < bank.yMax() and reach.yMax() > bank.yMin()) for reach in reaches for bank in macro_boxes):
            continue
        net.clearGuides()
        for layer, via_layer, box in guides:
            odb.dbGuide_create(net, layer, via_layer, box, False)
        for reach in reaches:
            for layer in guide_layers:
                odb.dbGuide_create(net, layer, layer, reach, False)
        kept += 1
    print(f"ECO: {kept} of {len(saved_guides)} release nets keep their release guides")


# Route the new wires globally
# Without -allow_congestion the incremental router also reroutes every release
# net that crosses a congested tile, and destroys its detailed wires. Detailed
# routing then reroutes those nets in full.
# No congestion report is asked for: the router keeps the file name that
# Python passes it after the string is freed, and later wrote reports under
# garbled names into the working folder.
tcl("global_route -end_incremental -allow_congestion")
free_banks()

# Repair setup again on the global route
# The placement estimate takes no detour round a bank, and the routed runs
# left the saturation event 2.4 to 3.9 ns late behind nets between bands.
# Hold is not repaired here, since this estimate put 491 endpoints up to
# 0.42 ns under that the extracted database meets.
tcl("estimate_parasitics -global_routing")
block_banks()
tcl("global_route -start_incremental")
repair("global route", hold=False)
for net in touched.values():
    if len(loads(net)) > MAX_FANOUT:
        fail(f"net {net.getName()} has {len(loads(net))} loads")
tcl("global_route -end_incremental -allow_congestion")
free_banks()


# Keep the guides of one-band nets inside their band
# The global router still sent some nets whose pins all lie in one band over
# a bank. Such a net is guided instead over the box of its pins, widened by
# two routing cells and cut at the band's edges, on Metal1 to Metal5.
guide_layers = [layer for layer in db.getTech().getLayers()
                if layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() <= 5]
guide_margin = int(14.4 * units)


def over_bank(box):
    middle_x = (box.xMin() + box.xMax()) // 2
    middle_y = (box.yMin() + box.yMax()) // 2
    return any(bank.xMin() < middle_x < bank.xMax() and bank.yMin() < middle_y < bank.yMax() for bank in macro_boxes)


def pin_points(net):
    points = [tuple(iterm.getAvgXY()[1:]) for iterm in net.getITerms() if iterm.getAvgXY()[0]]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def reguide(net):
    points = pin_points(net)
    low, high = band_range(band_of(points[0][1]))
    box = odb.Rect(min(x for x, _ in points) - guide_margin, max(min(y for _, y in points) - guide_margin, low),
                   max(x for x, _ in points) + guide_margin, min(max(y for _, y in points) + guide_margin, high))
    net.clearGuides()
    for layer in guide_layers:
        odb.dbGuide_create(net, layer, layer, box, False)


def keep_in_bands(nets):
    reguided = []
    crossing = []
    for net in nets:
        if not any(guide.getLayer().getRoutingLevel() >= 2 and over_bank(guide.getBox()) for guide in net.getGuides()):
            continue
        points = pin_points(net)
        if len({band_of(y) for _, y in points}) > 1:
            crossing.append(plain(net.getName()))
            continue
        reguide(net)
        reguided.append(plain(net.getName()))
    print(f"ECO: {len(reguided)} nets guided inside their band: {' '.join(reguided[:8])}")
    print(f"ECO: {len(crossing)} nets between bands guided over a bank: {' '.join(crossing[:8])}")


restore_guides()
keep_in_bands(touched.values())
unrouted = [net for net in block.getNets() if net.getWire() is None and net.getSigType() not in ("POWER", "GROUND")
            and len(net.getITerms()) + len(net.getBTerms()) > 1]
print(f"ECO: {len(unrouted)} nets without wires after global routing")
tcl("set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5")
drc_report = env["REPORTS_DIR"] + "/eco1_drc.rpt"
route = f"detailed_route -output_drc {drc_report} -verbose 1 -droute_end_iter {env['ECO_END_ITER']}"
tcl(route)
# Repair antennas with diodes in fill sites
# repair_antennas can't legalize its diodes among the fill cells, so each new
# diode is moved into the room of fill cells nearest its place, as the new
# cells were.
for round_index in range(3):
    if tcl(f"check_antennas -report_file {env['REPORTS_DIR']}/eco1_antennas.rpt") in ("0", ""):
        break
    names = {inst.getName() for inst in block.getInsts()}
    block_banks()
    tcl("global_route -start_incremental")
    tcl("repair_antennas sg13g2_antennanp")
    diodes = [inst for inst in block.getInsts() if inst.getName() not in names]
    for diode in diodes:
        x, y = diode.getLocation()
        take_room(diode, (x, y))
    tcl("global_route -end_incremental -allow_congestion")
    free_banks()
    keep_in_bands({iterm.getNet().getName(): iterm.getNet() for diode in diodes for iterm in diode.getITerms()
                   if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL"}.values())
    print(f"ECO: antenna round {round_index + 1} placed {len(diodes)} diodes")
    tcl(route)
tcl("check_placement -verbose")
markers = 0
if os.path.exists(drc_report):
    markers = len(re.findall("violation type", open(drc_report).read()))
print(f"ECO route: {markers} markers")

# Record what changed
moved = [name for name, (master, location) in before.items()
         if name in insts_by_name and block.findInst(db_name(name)) is not None
         and block.findInst(db_name(name)).getLocation() != location]
with open(env["REPORTS_DIR"] + "/eco1_changes.txt", "w") as file:
    file.write(f"cells added {len(added)} (fill {refilled})\n")
    file.write(f"fill cells removed {len(removed_fills)}\n")
    file.write(f"release cells moved {len(moved)}\n")
    file.write(f"nets routed {len(touched)}\n")
    file.write(f"route markers {markers}\n")
    for entry in added:
        file.write(f"added {entry['name']} {entry['master']} {entry['tag']} {entry['source']}\n")
    for name in removed_fills:
        file.write(f"removed {name}\n")
if markers:
    tcl(f"write_db {env['OBJECTS_DIR']}/5_3_eco_markers.odb")
    fail(f"the route left {markers} markers: see {drc_report}")
if moved:
    fail(f"{len(moved)} release cells moved: {moved[:5]}")
tcl(f"write_db {env['ECO_OUTPUT']}")
print(f"ECO: wrote {env['ECO_OUTPUT']}")
