"""Liberty views against the netlist's port timing"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.abspath(__file__)).rsplit(os.sep, 1)[0]
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MACRO_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
               "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall")}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
NOT_COMPARED = {"min_clock_tree_path", "max_clock_tree_path"}


class CheckError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text, path):
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError("%s line %d: cannot read %r" % (path, line, text[position:position + 40]))
            return
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1], line)
        elif punctuation:
            yield (punctuation, punctuation, line)
        else:
            yield ("word", word, line)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """Group tree of a Liberty file; anything outside the grammar stops the check."""
    with open(path) as liberty:
        items = list(tokens(liberty.read(), path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise CheckError("%s ends inside a group" % path)
        item = items[position]
        if expected and item[0] != expected:
            raise CheckError("%s line %d: expected %s, found %r" % (path, item[2], expected, item[1]))
        position += 1
        return item

    def values():
        found = []
        take("(")
        while items[position][0] != ")":
            kind, value, line = take()
            if kind not in ("word", "string"):
                if kind == ",":
                    continue
                raise CheckError("%s line %d: unexpected %r in a value list" % (path, line, value))
            found.append(value)
        take(")")
        return found

    def group(kind, names, line):
        node = Group(kind, names, line)
        take("{")
        while items[position][0] != "}":
            name_kind, name, name_line = take("word")
            following = items[position][0] if position < len(items) else None
            if following == ":":
                take(":")
                parts = []
                while items[position][0] not in (";", "}"):
                    parts.append(take()[1])
                if items[position][0] == ";":
                    take(";")
                node.attributes[name] = " ".join(parts)
            elif following == "(":
                arguments = values()
                if items[position][0] == "{":
                    node.groups.append(group(name, arguments, name_line))
                else:
                    if items[position][0] == ";":
                        take(";")
                    node.attributes.setdefault(name, []).append(arguments)
            else:
                raise CheckError("%s line %d: cannot read the statement %r" % (path, name_line, name))
        take("}")
        return node

    kind, name, line = take("word")
    top = group(name, values(), line)
    if position != len(items):
        raise CheckError("%s line %d: text after the library group" % (path, items[position][2]))
    return top


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(table, templates, load, where):
    """Value of a scalar or load-indexed table at the load in pF."""
    values = [numbers(" ".join(row)) for row in table.attributes.get("values", [])]
    values = [value for row in values for value in row]
    template = table.names[0] if table.names else "scalar"
    if template == "scalar":
        if len(values) != 1:
            raise CheckError("%s: scalar table with %d values" % (where, len(values)))
        return values[0], "scalar"
    if template not in templates:
        raise CheckError("%s: unknown table template %s" % (where, template))
    variables = templates[template]
    if variables != ["total_output_net_capacitance"]:
        raise CheckError("%s: table template %s indexed by %s" % (where, template, ", ".join(variables)))
    index = numbers(" ".join(table.attributes["index_1"][0]))
    if len(index) != len(values) or len(index) < 2:
        raise CheckError("%s: %d indices against %d values" % (where, len(index), len(values)))
    # Interpolate linearly, and extrapolate from the end segment
    upper = 1
    while upper < len(index) - 1 and index[upper] < load:
        upper += 1
    lower = upper - 1
    share = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower]), "%.4f pF" % load


def view_arcs(path, loads):
    """Arcs of the view: {(port, kind, clock, edge, rf): (ns, note)} and the ports it lists."""
    library = read_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key] for key in sorted(template.attributes) if key.startswith("variable_")]
        templates[template.names[0]] = variables
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError("%s holds %d cells" % (path, len(cells)))
    cell = cells[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
        elif group.kind not in ("pg_pin", "leakage_power"):
            raise CheckError("%s line %d: cell group %s is not read by this check" % (path, group.line, group.kind))
    arcs = {}
    ports = {}
    skipped = 0
    for pin in pins:
        port = pin.names[0]
        ports[port] = pin.attributes.get("direction", "")
        for group in pin.groups:
            if group.kind != "timing":
                raise CheckError("%s line %d: pin group %s is not read by this check" % (path, group.line, group.kind))
        for timing in pin.children("timing"):
            where = "%s line %d" % (path, timing.line)
            timing_type = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "").strip('"')
            if timing_type in NOT_COMPARED:
                skipped += 1
                continue
            if timing_type in CHECK_TYPES:
                kind, edge = CHECK_TYPES[timing_type]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                load = 0.0
            elif timing_type in EDGE_TYPES:
                kind, edge = "clock_to_output", EDGE_TYPES[timing_type]
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                if port not in loads or "capacitance" not in pin.attributes:
                    raise CheckError("%s: no constrained load or pin capacitance for %s" % (where, port))
                # OpenSTA indexes the table with the pin's own capacitance
                # added to the external load.
                load = loads[port] + float(pin.attributes["capacitance"])
            else:
                raise CheckError("%s: timing_type %s is not read by this check" % (where, timing_type))
            for group in timing.groups:
                if group.kind not in tables.values() and group.kind not in ("rise_transition", "fall_transition"):
                    raise CheckError("%s: timing group %s is not read by this check" % (where, group.kind))
            for rf, table_kind in tables.items():
                for table in timing.children(table_kind):
                    value, note = table_value(table, templates, load, where)
                    key = (port, kind, clock, edge, rf)
                    if key in arcs:
                        raise CheckError("%s: second %s table for %s" % (where, table_kind, " ".join(key)))
                    arcs[key] = (value, note)
    return arcs, ports, skipped


# STA report reading

LINE = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(.*?)\s*$")


def report_lines(text):
    """(incr, time, mark, description, cap) of each numeric line."""
    found = []
    for line in text.splitlines():
        match = LINE.match(line)
        if match:
            cap, incr, time_ns, mark, description = match.groups()
            found.append((float(incr), float(time_ns), mark, description, cap))
    return found


def split_paths(text):
    return [part for part in re.split(r"(?m)^(?=Startpoint: )", text) if part.startswith("Startpoint:")]


def sections(path_text):
    """Launch and capture lines of one full_clock_expanded path."""
    body = path_text.split("data arrival time", 1)
    if len(body) != 2:
        raise CheckError("report path without data arrival time:\n" + path_text[:400])
    launch = report_lines(body[0])
    capture = report_lines(body[1].split("data required time", 1)[0])
    arrival = float(re.search(r"(-?\d+\.\d+)\s+data arrival time", path_text).group(1))
    return launch, capture, arrival


def port_time(lines, port, direction):
    for incr, time_ns, mark, description, cap in lines:
        if description == "%s (%s)" % (port, direction):
            return time_ns, cap
    return None, None


def capture_clock(capture):
    for incr, time_ns, mark, description, cap in capture:
        match = re.match(r"clock (\S+) \((rise|fall) edge\)$", description)
        if match:
            return match.group(1), match.group(2)
    return None, None


def read_report(path):
    """Netlist arcs {(port, kind, clock, edge, rf): (ns, note)}, loads, ports reported and clock ports."""
    with open(path) as report:
        text = report.read()
    if not text.rstrip().endswith("=== end"):
        raise CheckError("%s is incomplete" % path)
    blocks = re.split(r"(?m)^=== ", text)[1:]
    clock_ports = dict(block.split(None, 3)[1:3] for block in blocks if block.startswith("clock "))

    # Clock port delays by analysis side
    # The capture clock is early in a max report and late in a min report.
    drive = {}
    clock_pins = {}
    pin_counts = {}
    for block in blocks:
        header, _, body = block.partition("\n")
        words = header.split()
        if words[0] == "clock":
            for path_text in split_paths(body):
                side = re.search(r"Path Type: (max|min)", path_text).group(1)
                launch, capture, arrival = sections(path_text)
                clock, edge = capture_clock(capture)
                if clock and clock_ports.get(clock):
                    time_ns, cap = port_time(capture, clock_ports[clock], "in")
                    if time_ns is not None:
                        edge_time = next(line[1] for line in capture if line[3].startswith("clock %s " % clock))
                        drive[(clock, "early" if side == "max" else "late")] = time_ns - edge_time
        elif words[0] == "pins":
            pin_counts[words[1]] = int(words[2])
        elif words[0] == "clock_pin":
            for match in re.finditer(r"^\((\S+) \^\) r (\S+):(\S+)", body, re.M):
                clock_pins[(words[1], match.group(1))] = (float(match.group(2)), float(match.group(3)))

    arcs = {}
    loads = {}
    reported = {}
    for block in blocks:
        header, _, body = block.partition("\n")
        words = header.split()
        if words[0] == "load":
            loads[words[1]] = float(words[2])
            continue
        if words[0] not in ("input", "output"):
            continue
        direction, port, rf, side = words
        reported.setdefault(port, "input" if direction == "input" else "output")
        for path_text in split_paths(body):
            launch, capture, arrival = sections(path_text)
            endpoint = re.search(r"^Endpoint: (\S+)", path_text, re.M).group(1)
            if direction == "input":
                kind = "setup" if side == "max" else "hold"
                start, _ = port_time(launch, port, "in")
                if start is None:
                    raise CheckError("no line for %s in its %s %s report" % (port, rf, side))
                data_delay = arrival - start
                check = [line for line in capture if re.match(r"library \w+ time$", line[3])]
                if len(check) != 1:
                    raise CheckError("%s %s %s to %s: no library check line" % (port, rf, side, endpoint))
                check_time = -check[0][0] if side == "max" else check[0][0]
                clock, edge = capture_clock(capture)
                if clock:
                    clock_port_time, _ = port_time(capture, clock_ports[clock], "in")
                    pins = [line for line in capture if line[2] and "/" in line[3]]
                    latency = pins[-1][1] - clock_port_time
                    note = "to %s" % endpoint
                else:
                    # Path delay end without a clock path
                    match = re.search(r"clocked by (\S+?)\)", path_text)
                    if not match or (endpoint, match.group(1)) not in clock_pins:
                        raise CheckError("%s %s %s to %s: no capture clock found" % (port, rf, side, endpoint))
                    clock, edge = match.group(1), "rise"
                    early, late = clock_pins[(endpoint, clock)]
                    clock_side = "early" if side == "max" else "late"
                    if (clock, clock_side) not in drive:
                        raise CheckError("no %s delay of the %s port found" % (clock_side, clock))
                    latency = (early if side == "max" else late) - drive[(clock, clock_side)]
                    note = "to %s, path delay" % endpoint
                if side == "max":
                    margin = data_delay - latency + check_time
                else:
                    margin = latency - data_delay + check_time
                key = (port, kind, clock, edge, rf)
                if key not in arcs or margin > arcs[key][0]:
                    arcs[key] = (margin, note)
            else:
                clock, edge = capture_clock(launch)
                if not clock:
                    raise CheckError("%s %s: the report shows no launch clock" % (port, rf))
                clock_port_time, _ = port_time(launch, clock_ports[clock], "in")
                end, _ = port_time(launch, port, "out")
                if clock_port_time is None or end is None:
                    raise CheckError("%s %s: no clock port or output line in the report" % (port, rf))
                startpoint = re.search(r"^Startpoint: (\S+)", path_text, re.M).group(1)
                key = (port, "clock_to_output", clock, edge, rf)
                delay = end - clock_port_time
                if key not in arcs or delay > arcs[key][0]:
                    arcs[key] = (delay, "from %s" % startpoint)
    return arcs, loads, reported, clock_ports, pin_counts


# Allowances

def read_allowances(path):
    allowances = []
    with open(path) as allowance_file:
        for number, line in enumerate(allowance_file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            if len(fields) < 5 or not fields[4].strip():
                raise CheckError("%s line %d: expected CORNER PORT ARC LIMIT REASON" % (path, number))
            corner, port, arc, limit, reason = fields
            if limit != "absent":
                try:
                    limit = float(limit)
                except ValueError:
                    raise CheckError("%s line %d: limit %r is neither ps nor 'absent'" % (path, number, limit))
            allowances.append({"line": number, "corner": corner, "port": port, "arc": arc, "limit": limit,
                               "reason": reason.strip(), "used": 0})
    return allowances


def matches(name, pattern):
    """Shell-style match in which brackets stand for themselves, as in bus bits."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def allowed(allowances, corner, port, arc, difference_ps):
    for allowance in allowances:
        if not matches(corner, allowance["corner"]):
            continue
        if not matches(port, allowance["port"]) or not matches(arc, allowance["arc"]):
            continue
        if difference_ps is None:
            if allowance["limit"] != "absent":
                continue
        elif allowance["limit"] == "absent" or abs(difference_ps) > allowance["limit"]:
            continue
        allowance["used"] += 1
        return allowance
    return None


# One corner

def compare_corner(corner, args, allowances):
    view = args.view.get(corner) or os.path.join(args.handoff, "fbc_%s.lib" % corner)
    netlist = os.path.join(args.handoff, "fbc.v")
    spef = os.path.join(args.handoff, "fbc_%s.spef" % corner)
    sdc = args.sdc or os.path.join(args.handoff, "fbc_func.sdc")
    libraries = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                              "sg13g2_stdcell_%s.lib" % CELL_CORNERS[corner])]
    with open(os.path.join(ROOT, "design.json")) as design:
        macros = json.load(design)["macros"]
    for macro in macros:
        libraries.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                                      "%s_%s.lib" % (macro, MACRO_CORNERS[corner])))
    for path in [view, netlist, spef, sdc] + libraries:
        if not os.path.isfile(path):
            raise CheckError("missing input %s" % path)

    # Measure the netlist in OpenSTA
    report = os.path.join(args.work, "ports_%s.rpt" % corner)
    log_path = os.path.join(args.work, "sta_%s.log" % corner)
    if os.path.exists(report):
        os.remove(report)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(ROOT, "checks", "compare_views.tcl")]
    drivers = "sdc" if args.sdc_drivers else "ideal"
    environment = dict(os.environ, COMPARE_VIEWS_ARGS=" ".join([report, netlist, spef, sdc, drivers] + libraries))
    print("%s: measuring %s with %s and %s in OpenSTA, %s port drivers, no derates"
          % (corner, os.path.relpath(netlist, ROOT), os.path.basename(spef), os.path.basename(sdc), drivers))
    started = time.time()
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment)
            for line in process.stdout:
                log.write(line)
                if line.startswith(("  ", "Wrote", "Error")):
                    print("  " + line.rstrip())
            process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError("OpenSTA timed out after %d s (see %s)" % (args.timeout, log_path))
    except OSError as error:
        raise CheckError("cannot run sta: %s" % error)
    if process.returncode != 0 or not os.path.isfile(report):
        raise CheckError("OpenSTA stopped with exit %d (see %s)" % (process.returncode, log_path))
    with open(log_path) as log:
        for line in log:
            if line.startswith(("Error", "Warning")):
                raise CheckError("OpenSTA: %s (see %s)" % (line.strip(), log_path))
    print("  %.0f s" % (time.time() - started))

    # Read both sides
    netlist_arcs, loads, reported, clock_ports, pin_counts = read_report(report)
    print("%s: reading %s" % (corner, view))
    view_values, view_ports, skipped = view_arcs(view, loads)
    print("  %d arcs in the view, %d clock tree arcs not compared; %d arcs measured on the netlist"
          % (len(view_values), skipped, len(netlist_arcs)))
    ports = set(reported) | set(port for port in view_ports if port not in ("VDD", "VSS"))
    for port in sorted(ports):
        if port not in reported and port not in clock_ports.values():
            raise CheckError("%s is in the view but the netlist has no such port" % port)
        if port not in view_ports:
            raise CheckError("%s is a port of the netlist but not of the view" % port)

    # Compare arc by arc
    rows = []
    compared = 0
    for key in sorted(set(view_values) | set(netlist_arcs)):
        port, kind, clock, edge, rf = key
        arc = "%s_%s" % (kind, rf)
        view_value = view_values.get(key, (None, ""))[0]
        netlist_value, note = netlist_arcs.get(key, (None, ""))
        if view_value is None or netlist_value is None:
            difference = None
        else:
            compared += 1
            difference = (view_value - netlist_value) * 1000.0
            if abs(difference) <= args.limit_ps:
                continue
        rows.append((port, arc, clock, edge, view_value, netlist_value, difference, note))
    timed = set(key[0] for key in view_values) | set(key[0] for key in netlist_arcs)
    for port in sorted(ports - timed - set(clock_ports.values())):
        rows.append((port, "no_timing", "-", "-", None, None, None, "%s with %d instance pins and no arc on either side"
                     % (view_ports[port], pin_counts.get(port, 0))))

    # List the differences
    failures = 0
    print("%s: %d arcs compared, %d over %.0f ps or on one side only" % (corner, compared, len(rows), args.limit_ps))
    if rows:
        print("  %-18s %-22s %-8s %9s %9s %9s  %s" % ("port", "arc", "clock", "view", "netlist", "diff ps", "cause"))
    for port, arc, clock, edge, view_value, netlist_value, difference, note in rows:
        allowance = allowed(allowances, corner, port, arc, difference)
        cause = "allowed: %s" % allowance["reason"] if allowance else "NOT ALLOWED (%s)" % note
        if not allowance:
            failures += 1
        text = lambda value: "-" if value is None else "%.4f" % value
        print("  %-18s %-22s %-8s %9s %9s %9s  %s" % (port, arc, clock + ("" if edge in ("rise", "-") else " " + edge),
                                                       text(view_value), text(netlist_value),
                                                       "-" if difference is None else "%+.1f" % difference, cause))
    return compared, failures


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off Liberty views with the netlist's port timing")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fbc"), help="build folder of the block")
    parser.add_argument("--handoff", help="hand-off folder (default: BUILD/handoff)")
    parser.add_argument("--sdc", help="constraints (default: the hand-off's functional SDC)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CELL_CORNERS))
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty view to compare instead of the hand-off's")
    parser.add_argument("--allowances", default=os.path.join(ROOT, "checks", "view_allowances.txt"))
    parser.add_argument("--limit-ps", type=float, default=20.0)
    parser.add_argument("--sdc-drivers", action="store_true",
                        help="keep the SDC's port driving cells, which the views leave out")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "compare_views"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.handoff = args.handoff or os.path.join(args.build, "handoff")
    views = {}
    for item in args.view:
        corner, _, path = item.partition("=")
        if corner not in CELL_CORNERS or not path:
            parser.error("--view takes CORNER=FILE with a corner of %s" % ", ".join(sorted(CELL_CORNERS)))
        views[corner] = path
    args.view = views

    started = time.time()
    try:
        for name in ("FLOW_HOME", "PDK_ROOT"):
            if not os.environ.get(name):
                raise CheckError("%s is not set" % name)
        if not os.path.isfile(args.allowances):
            raise CheckError("missing allowance list %s" % args.allowances)
        allowances = read_allowances(args.allowances)
        print("Read %d allowances from %s" % (len(allowances), os.path.relpath(args.allowances, ROOT)))
        os.makedirs(args.work, exist_ok=True)
        total = 0
        failures = 0
        for corner in args.corners:
            compared, corner_failures = compare_corner(corner, args, allowances)
            total += compared
            failures += corner_failures
        for allowance in allowances:
            if not allowance["used"]:
                print("Note: allowance on line %d (%s %s %s) matched no arc"
                      % (allowance["line"], allowance["corner"], allowance["port"], allowance["arc"]))
    except CheckError as error:
        print("Error: %s" % error)
        print("FAIL")
        return 1
    print("%d arcs compared at %s in %.0f s, %d not allowed" % (total, " and ".join(args.corners),
                                                                 time.time() - started, failures))
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
