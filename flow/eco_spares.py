# Metal-only ECO on the spare cells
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
NAME = env["ECO_NAME"]
MAX_FANOUT = 8
CLOCK_REACH = float(env.get("ECO_CLOCK_REACH", "120"))
KINDS = {
    "flop": "sg13g2_sdfrbpq_1",
    "mux": "sg13g2_mux2_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "and": "sg13g2_and2_1",
    "or": "sg13g2_or2_1",
    "inv": "sg13g2_inv_1",
    "xnor": "sg13g2_xnor2_1",
    "aoi": "sg13g2_a21oi_1",
    "oai": "sg13g2_o21ai_1",
    "buf": "sg13g2_buf_2",
}

tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def fail(text):
    print(f"ECO: FAIL {text}")
    sys.exit(1)


def db_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


# Open the base's final database at both corners
tcl("source flow/open_design.tcl")
tcl(f"open_design {env['ECO_INPUT']}")
tcl("constrain")
db = openroad.get_db()
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
before = {plain(inst.getName()): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
          for inst in block.getInsts()}
print(f"ECO: read {len(before)} cells from {env['ECO_INPUT']}")
change = json.load(open(env["ECO_CHANGE"]))


def find_inst(name):
    inst = block.findInst(db_name(name))
    if inst is None:
        fail(f"no cell {name} in the base")
    return inst


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1]) / units


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"sg13g2_buf_\d+$", inst.getMaster().getName()) is not None


# Resolve references to the base's nets
# Every reference is read before any edit, so that a rewire does not change
# what a later reference means.
def pin_net(reference):
    name, pin = reference.rsplit("/", 1)
    iterm = find_inst(name).findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{reference} has no net")
    return iterm.getNet()


def port_net(name):
    """The net that a port's logic reads, behind its input buffer."""
    term = block.findBTerm(db_name(name)) or block.findBTerm(name)
    if term is None or term.getNet() is None:
        fail(f"no port {name}")
    net = term.getNet()
    sinks = loads(net)
    if len(sinks) == 1 and is_buffer(sinks[0].getInst()):
        net = sinks[0].getInst().findITerm("X").getNet()
    return net


def root_net(reference):
    """The net above the buffer tree that feeds a pin."""
    net = pin_net(reference)
    for _ in range(50):
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return net
        net = source.getInst().findITerm("A").getNet()
    fail(f"no root found above {reference}")


existing = {}
for cell in change["cells"]:
    for pin, reference in cell["pins"].items():
        kind, _, value = reference.partition(":")
        if kind == "pin":
            existing[reference] = pin_net(value)
        elif kind == "port":
            existing[reference] = port_net(value)
        elif kind == "root":
            existing[reference] = root_net(value)
        elif kind not in ("new", "clock", "reset", "tie"):
            fail(f"{cell['name']}/{pin}: unknown reference {reference}")
for entry in change.get("rewire", []) + [{"net": entry["from"]} for entry in change.get("move_loads", [])]:
    kind, _, value = entry["net"].partition(":")
    if kind == "pin":
        existing[entry["net"]] = pin_net(value)
    elif kind == "root":
        existing[entry["net"]] = root_net(value)
    elif kind != "new":
        fail(f"unknown reference {entry['net']}")
for entry in change.get("expect", []):
    inst = find_inst(entry["cell"])
    if inst.getMaster().getName() != entry["master"]:
        fail(f"{entry['cell']} is a {inst.getMaster().getName()}, not a {entry['master']}")


# Collect the free spares by kind
# A spare that an earlier ECO used drives a load or reads a net other than a
# tie cell's, as an antenna load does, and is left alone.
def is_free(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None:
            continue
        if iterm.isOutputSignal() and loads(net):
            return False
        if iterm.isInputSignal():
            source = driver(net)
            if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_tie"):
                return False
    return True


spares = {}
taken = 0
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_([a-z]+)\d+$", inst.getName())
    if match and is_free(inst):
        spares.setdefault(inst.getMaster().getName(), []).append(inst)
    elif match and not inst.getMaster().getName().startswith("sg13g2_tie"):
        taken += 1
if not spares:
    fail("the base has no spare cells")
print(f"ECO: {taken} spares used before")
print("ECO: spares " + ", ".join(f"{master} {len(cells)}" for master, cells in sorted(spares.items())))


# Find a clock or reset net with room near a spare
def tree_nets(net):
    """Every net of the buffer tree that holds a net, from its root down."""
    for _ in range(50):
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            break
        net = source.getInst().findITerm("A").getNet()
    nets = []
    pending = [net]
    while pending:
        net = pending.pop()
        nets.append(net)
        for iterm in loads(net):
            if is_buffer(iterm.getInst()):
                pending.append(iterm.getInst().findITerm("X").getNet())
    return nets


def clock_nets(reference):
    """Copies of the reference register's clock gate, or its clock's leaves."""
    net = reference.findITerm("CLK").getNet()
    source = driver(net)
    if source is not None and "gcp" in source.getInst().getMaster().getName():
        enable = source.getInst().findITerm("GATE").getNet()
        return [iterm.getInst().findITerm("GCLK").getNet() for iterm in loads(enable)
                if "gcp" in iterm.getInst().getMaster().getName() and iterm.getMTerm().getName() == "GATE"]
    return [leaf for leaf in tree_nets(net)
            if loads(leaf) and all(iterm.getMTerm().getName() == "CLK" and not is_buffer(iterm.getInst())
                                   for iterm in loads(leaf))]


def with_room(nets, position, reach, what):
    candidates = []
    for net in nets:
        source = driver(net)
        if source is None or len(loads(net)) >= MAX_FANOUT:
            continue
        candidates.append((distance(centre(source.getInst()), position), net))
    if not candidates:
        fail(f"no {what} net with room")
    gap, net = min(candidates, key=lambda item: item[0])
    if gap > reach:
        fail(f"the nearest {what} net with room, {net.getName()}, is {gap:.1f} um away")
    return net, gap


# Give each new cell the nearest free spare of its kind
# A cell's target is the mean place of the base cells on its nets, and of
# the new cells already given a spare, which the order of the list decides,
# or else the base cell that it names as near.
def net_points(net):
    return [centre(iterm.getInst()) for iterm in net.getITerms()] + \
           [((term.getBBox().xMin() + term.getBBox().xMax()) // 2, (term.getBBox().yMin() + term.getBBox().yMax()) // 2)
            for term in net.getBTerms()]


chosen = {}
used = set()
for cell in change["cells"]:
    master = KINDS.get(cell["kind"])
    if master is None:
        fail(f"{cell['name']}: unknown kind {cell['kind']}")
    points = []
    for pin, reference in cell["pins"].items():
        if reference in existing and pin != "CLK":
            net = existing[reference]
            points += [point for point in net_points(net)][:MAX_FANOUT]
        elif reference.startswith("new:"):
            points += [centre(chosen[other["name"]]) for other in change["cells"]
                       if other["name"] in chosen and reference in other["pins"].values()]
    if "near" in cell:
        points = [centre(find_inst(cell["near"]))]
    if not points:
        fail(f"{cell['name']} has no placed neighbour to aim at")
    target = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    free = [inst for inst in spares.get(master, []) if inst.getName() not in used]
    if not free:
        fail(f"no free {master} is left for {cell['name']}")
    cost = {inst.getName(): distance(centre(inst), target) for inst in free}

    # A register also weighs its distance to the nearest clock net with room
    clock = cell["pins"].get("CLK", "")
    if clock.startswith("clock:"):
        drivers = [centre(driver(net).getInst()) for net in clock_nets(find_inst(clock[6:]))
                   if driver(net) is not None and len(loads(net)) < MAX_FANOUT]
        if not drivers:
            fail(f"no clock net with room for {cell['name']}")
        for inst in free:
            cost[inst.getName()] += min(distance(centre(inst), point) for point in drivers)
    spare = min(free, key=lambda inst: cost[inst.getName()])
    used.add(spare.getName())
    chosen[cell["name"]] = spare
    cell["target"] = target
    print(f"ECO: {cell['name']} ({cell['kind']}) on {spare.getName()}, "
          f"{distance(centre(spare), target):.1f} um from its target")


new_nets = {}


def resolve(reference, spare):
    kind, _, value = reference.partition(":")
    if reference in existing:
        return existing[reference], ""
    if kind == "new":
        if value not in new_nets:
            if block.findNet(value) is not None:
                fail(f"the net {value} exists in the base")
            new_nets[value] = odb.dbNet_create(block, value)
        return new_nets[value], ""
    if kind == "clock":
        net, gap = with_room(clock_nets(find_inst(value)), centre(spare), CLOCK_REACH, f"clock of {value}")
        return net, f" {gap:.1f} um from its driver"
    if kind == "reset":
        net, gap = with_room(tree_nets(find_inst(value).findITerm("RESET_B").getNet()), centre(spare), 1e9,
                             f"reset of {value}")
        return net, f" {gap:.1f} um from its driver"
    if kind == "tie":
        group = spare.getName().split("_")[1]
        tie = find_inst(f"spare_{group}_tiehi0")
        tie.setDoNotTouch(False)
        net = tie.findITerm("L_HI").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"spare_{group}_high")
            tie.findITerm("L_HI").connect(net)
        return net, ""
    fail(f"unknown reference {reference}")


# Connect the spares
# The incremental global route follows every connection made from here on.
if env.get("ECO_DRY_RUN") != "1":
    tcl("global_route -start_incremental")
touched = {}


def touch(net):
    if net is not None:
        touched[net.getName()] = net


records = []
for cell in change["cells"]:
    spare = chosen[cell["name"]]
    spare.setDoNotTouch(False)
    for pin, reference in cell["pins"].items():
        iterm = spare.findITerm(pin)
        if iterm is None:
            fail(f"{spare.getMaster().getName()} has no pin {pin}")
        net, note = resolve(reference, spare)
        old = iterm.getNet()
        if old is not None:
            old.setDoNotTouch(False)
            touch(old)
            iterm.disconnect()
        iterm.connect(net)
        touch(net)
        print(f"ECO: {spare.getName()}/{pin} on {net.getName()}{note}")
    records.append((cell["name"], cell["kind"], spare.getName(),
                    f"{distance(centre(spare), cell['target']):.1f}"))

# Move the rewired base pins
for entry in change.get("rewire", []):
    name, pin = entry["pin"].rsplit("/", 1)
    iterm = find_inst(name).findITerm(pin)
    net, _ = resolve(entry["net"], None)
    touch(iterm.getNet())
    iterm.disconnect()
    iterm.connect(net)
    touch(net)
    print(f"ECO: {entry['pin']} moved to {net.getName()}")

# Move the other loads of a net to a new one
spare_names = {spare.getName() for spare in chosen.values()}
for entry in change.get("move_loads", []):
    source = existing[entry["from"]]
    target, _ = resolve(entry["to"], None)
    moving = [iterm for iterm in loads(source) if iterm.getInst().getName() not in spare_names
              and f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}" not in entry.get("keep", [])]
    for iterm in moving:
        iterm.disconnect()
        iterm.connect(target)
    touch(source)
    touch(target)
    print(f"ECO: {len(moving)} loads moved from {source.getName()} to {target.getName()}")

    # Check what the moved tree feeds
    gates = [iterm.getInst() for net in tree_nets(target) for iterm in loads(net) if not is_buffer(iterm.getInst())]
    pattern = re.compile(entry["feeds"])
    fed = [plain(iterm.getInst().getName()) for gate in gates for output in gate.getITerms()
           if output.isOutputSignal() and output.getNet() is not None for iterm in loads(output.getNet())]
    stray = [name for name in fed if not pattern.match(name)]
    print(f"ECO: {target.getName()} feeds {len(gates)} gates, which feed {len(fed)} registers")
    if stray or not fed:
        fail(f"{target.getName()} also feeds {stray[:4]}")

# Check the fanout of every touched net
for net in touched.values():
    if len(loads(net)) > MAX_FANOUT:
        fail(f"net {net.getName()} has {len(loads(net))} loads")
    if driver(net) is None and not net.getBTerms() and loads(net):
        fail(f"net {net.getName()} has loads and no driver")

# Report the new paths on placement parasitics
new_pins = " ".join(f"{chosen[cell['name']].getName()}/{pin}" for cell in change["cells"]
                    for pin in cell["pins"] if pin not in ("CLK", "RESET_B"))
tcl("estimate_parasitics -placement")
report_dir = env["REPORTS_DIR"]
tcl(f"report_checks -through [get_pins {{{new_pins}}}] -path_delay max -corner slow -group_path_count 20 "
    f"-digits 3 -fields {{slew cap fanout}} > {report_dir}/{NAME}_placed_setup.rpt")
tcl(f"report_checks -through [get_pins {{{new_pins}}}] -path_delay min -corner fast -group_path_count 20 "
    f"-digits 3 -fields {{slew cap fanout}} > {report_dir}/{NAME}_placed_hold.rpt")
tcl("report_worst_slack -max -digits 3")
tcl("report_worst_slack -min -digits 3")

# Stop here for a dry run
if env.get("ECO_DRY_RUN") == "1":
    print("ECO: dry run, nothing routed or written")
    sys.exit(0)

# Route the touched nets again
for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"ECO: {len(touched)} nets to route")
tcl("global_route -end_incremental -allow_congestion")
tcl("set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5")

# Write congested guides again unmarked, since the detailed router refuses
# them (DRT-0352)
def unmark_guides():
    congested = [guide for net in block.getNets() for guide in net.getGuides() if guide.isCongested()]
    for guide in congested:
        odb.dbGuide_create(guide.getNet(), guide.getLayer(), guide.getViaLayer(), guide.getBox(), False)
        odb.dbGuide_destroy(guide)
    print(f"ECO: {len(congested)} congested guides written again unmarked")


# Add gate area to a net over the antenna ratio
# A metal fix can add no diode. The inputs of an unused spare gate beside
# the failing pin, joined to the net, add their gate area, which brings the
# ratio under the limit. The gate's output stays open.
ANTENNA_LOADS = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_xnor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
                 "sg13g2_inv_1")
antenna_loads = []


def failing_pins(report):
    pins = {}
    net = None
    pin = None
    for line in open(report):
        match = re.match(r"Net: (\S+)", line)
        if match:
            net, pin = match.group(1), None
        match = re.match(r"\s+Pin:\s+(\S+)/(\S+)", line)
        if match:
            pin = match.groups()
        if "VIOLATED" in line and net is not None and pin is not None:
            pins.setdefault(net, pin)
    return pins


def add_antenna_loads(report):
    tcl("global_route -start_incremental")
    for name, (inst_name, _) in failing_pins(report).items():
        net = block.findNet(name)
        point = centre(find_inst(plain(inst_name)))
        if net is None:
            fail(f"no net {name}")

        # Take the nearest gate whose inputs fit within the fanout limit
        room = MAX_FANOUT - len(loads(net))
        free = [inst for master in ANTENNA_LOADS for inst in spares.get(master, []) if inst.getName() not in used
                and sum(1 for iterm in inst.getITerms() if iterm.isInputSignal()) <= room]
        if not free:
            fail(f"no spare gate is left to add gate area to {name}, which has room for {room} loads")
        load = min(free, key=lambda inst: distance(centre(inst), point))
        used.add(load.getName())
        load.setDoNotTouch(False)
        for iterm in load.getITerms():
            if iterm.isInputSignal():
                tie = iterm.getNet()
                tie.setDoNotTouch(False)
                iterm.disconnect()
                iterm.connect(net)
                for changed in (tie, net):
                    if changed.getWire() is not None:
                        odb.dbWire_destroy(changed.getWire())
        antenna_loads.append((name, load.getName(), f"{distance(centre(load), point):.1f}"))
        print(f"ECO: {load.getName()} adds its gate area to {name}, {distance(centre(load), point):.1f} um from "
              f"{plain(inst_name)}")
    tcl("global_route -end_incremental -allow_congestion")


drc_report = f"{report_dir}/{NAME}_drc.rpt"
antenna_report = f"{report_dir}/{NAME}_antennas.rpt"
route = f"detailed_route -output_drc {drc_report} -verbose 1 -droute_end_iter {env.get('ECO_END_ITER', '8')}"
unmark_guides()
tcl(route)
for round_index in range(3):
    violations = int(tcl(f"check_antennas -report_file {antenna_report}") or 0)
    print(f"ECO: antenna round {round_index + 1}, {violations} nets over the ratio")
    if violations == 0:
        break
    add_antenna_loads(antenna_report)
    unmark_guides()
    tcl(route)
violations = int(tcl(f"check_antennas -report_file {antenna_report}") or 0)
markers = len(re.findall("violation type", open(drc_report).read())) if os.path.exists(drc_report) else 0
print(f"ECO route: {markers} markers, {violations} nets over the antenna ratio")

# Check that only wires changed
after = {plain(inst.getName()): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
         for inst in block.getInsts()}
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
resized = sorted(name for name in before if name in after and after[name][0] != before[name][0])
moved = sorted(name for name in before if name in after and after[name][1:] != before[name][1:])
with open(f"{report_dir}/{NAME}_changes.txt", "w") as report:
    report.write(f"cells added {len(added)}\ncells removed {len(removed)}\n")
    report.write(f"cells resized {len(resized)}\ncells moved {len(moved)}\n")
    report.write(f"nets routed {len(touched)}\nroute markers {markers}\nantenna nets {violations}\n")
    for name, kind, spare, gap in records:
        report.write(f"cell {name} {kind} {spare} {gap} um\n")
    for name, load, gap in antenna_loads:
        report.write(f"antenna load {load} on {name}, {gap} um from the failing pin\n")
with open(f"{report_dir}/{NAME}_cells.csv", "w", newline="") as channel:
    writer = csv.writer(channel)
    writer.writerow(["cell", "kind", "spare", "distance_um"])
    writer.writerows(records)
print(open(f"{report_dir}/{NAME}_changes.txt").read())
if added or removed or resized or moved:
    fail(f"cells changed: added {added[:3]}, removed {removed[:3]}, resized {resized[:3]}, moved {moved[:3]}")
if markers or violations:
    tcl(f"write_db {env['OBJECTS_DIR']}/5_3_eco_markers.odb")
    fail(f"the route left {markers} markers and {violations} antenna nets: see {drc_report} and {antenna_report}")
tcl(f"write_db {env['ECO_OUTPUT']}")
print(f"ECO: wrote {env['ECO_OUTPUT']}")
