"""Scan chain tracing on OpenDB"""

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
ANY_FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER_LIKE = re.compile(r"^sg13g2_(buf|dlygate|clkbuf|inv|clkinv)")
INVERTING = re.compile(r"^sg13g2_(inv|clkinv)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")


class TraceError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def signal_iterms(inst, direction):
    terms = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if direction == "input" and iterm.isInputSignal():
            terms.append(iterm)
        if direction == "output" and iterm.isOutputSignal():
            terms.append(iterm)
    return terms


def net_driver(net):
    """Return ('port', bterm) or ('pin', iterm) for the net's driver."""
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return ("port", bterm)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return (None, None)


def trace_back(net, through_gates=False, limit=200):
    """Walk back through buffers (and clock gates when asked) to a port.

    Returns (source description, inversions). The source is 'port:NAME',
    'tie:hi', 'tie:lo' or 'cell:INSTANCE/PIN' where the walk stops.
    """
    inversions = 0
    for _ in range(limit):
        if net is None:
            return ("unconnected", inversions)
        kind, driver = net_driver(net)
        if kind == "port":
            return ("port:" + driver.getName(), inversions)
        if kind is None:
            return ("undriven:" + plain_name(net.getName()), inversions)
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if TIE.match(master):
            return ("tie:" + TIE.match(master).group(1), inversions)
        if BUFFER_LIKE.match(master):
            inputs = signal_iterms(inst, "input")
            if len(inputs) != 1:
                return ("cell:%s/%s" % (plain_name(inst.getName()), driver.getMTerm().getName()), inversions)
            if INVERTING.match(master):
                inversions += 1
            net = inputs[0].getNet()
            continue
        if through_gates and CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
            continue
        return ("cell:%s/%s" % (plain_name(inst.getName()), driver.getMTerm().getName()), inversions)
    raise TraceError("backward trace longer than %d cells from net %s" % (limit, net.getName()))


def clock_domain(flop):
    clock_pin = flop.findITerm("CLK")
    if clock_pin is None:
        raise TraceError("flop %s has no CLK pin" % plain_name(flop.getName()))
    source, inversions = trace_back(clock_pin.getNet(), through_gates=True)
    if inversions % 2:
        source += " (inverted)"
    return source


def side_input_is_static(iterm, static_ports):
    source, _ = trace_back(iterm.getNet())
    if source.startswith("tie:"):
        return True
    return source.startswith("port:") and source[5:] in static_ports


def trace_forward(net, static_ports, limit=400, start_inversions=0):
    """From a net, find the scan inputs (SCD) and scan_out ports it reaches.

    The walk passes buffers and inverters, and gates whose other inputs are
    held by static_ports (scan_en, test_mode) or tie cells. Returns a list of
    (kind, object, inversions).
    """
    found = []
    stack = [(net, start_inversions)]
    seen = set()
    steps = 0
    while stack:
        net, inversions = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        steps += 1
        if steps > limit:
            raise TraceError("forward trace wider than %d nets" % limit)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master):
                if pin == "SCD":
                    found.append(("flop", inst, inversions))
                continue
            if BUFFER_LIKE.match(master):
                outputs = signal_iterms(inst, "output")
                if len(outputs) == 1:
                    stack.append((outputs[0].getNet(), inversions + (1 if INVERTING.match(master) else 0)))
                continue
            if inst.getMaster().isBlock() or ANY_FLOP.match(master) or LATCH.match(master) or CLOCK_GATE.match(master):
                continue
            outputs = signal_iterms(inst, "output")
            others = [other for other in signal_iterms(inst, "input") if other.getId() != iterm.getId()]
            if len(outputs) == 1 and others and all(side_input_is_static(other, static_ports) for other in others):
                stack.append((outputs[0].getNet(), inversions))
    return found


def trace_chains(block, chain_count, static_ports=("scan_en", "test_mode"), max_length=5000):
    """Trace scan_in[k] to scan_out[k]. Returns (chains, problems).

    Each chain is a dict with index, flops (dbInst list, scan_in first),
    inversions and end (the scan_out port reached, or None).
    """
    chains = []
    problems = []
    for index in range(chain_count):
        chain = {"index": index, "flops": [], "hops": [], "inversions": 0, "end": None}
        chains.append(chain)
        start = block.findBTerm("scan_in[%d]" % index)
        if start is None:
            problems.append("scan_in[%d]: no such port" % index)
            continue
        starts = [(start.getNet(), 0)]
        visited = set()
        while True:
            starts = [(net, inversions) for net, inversions in starts if net is not None]
            if not starts:
                problems.append("chain %d: broken after %d flops (unconnected net)" % (index, len(chain["flops"])))
                break
            try:
                reached = []
                for net, inversions in starts:
                    reached += trace_forward(net, static_ports, start_inversions=inversions)
            except TraceError as error:
                problems.append("chain %d: %s" % (index, error))
                break
            if len(reached) == 0:
                where = "scan_in[%d]" % index if not chain["flops"] else plain_name(chain["flops"][-1].getName())
                problems.append("chain %d: broken after %d flops, %s reaches no scan input or scan_out" % (index, len(chain["flops"]), where))
                break
            if len(reached) > 1:
                names = [plain_name(obj.getName()) for _, obj, _ in reached]
                problems.append("chain %d: forks after %d flops into %s" % (index, len(chain["flops"]), ", ".join(names[:4])))
                break
            kind, obj, inversions = reached[0]
            chain["inversions"] += inversions
            chain["hops"].append(inversions)
            if kind == "port":
                chain["end"] = obj.getName()
                break
            if obj.getId() in visited:
                problems.append("chain %d: loops back to %s" % (index, plain_name(obj.getName())))
                break
            if len(chain["flops"]) >= max_length:
                problems.append("chain %d: longer than %d flops" % (index, max_length))
                break
            visited.add(obj.getId())
            chain["flops"].append(obj)
            starts = []
            for pin, inversions in (("Q", 0), ("Q_N", 1)):
                iterm = obj.findITerm(pin)
                if iterm is not None:
                    starts.append((iterm.getNet(), inversions))
        if chain["end"] is not None and chain["end"] != "scan_out[%d]" % index:
            problems.append("chain %d: scan_in[%d] reaches %s" % (index, index, chain["end"]))
    return chains, problems


def scan_port_count(block):
    """Number of scan_in ports, which must equal the number of scan_out ports."""
    inputs = [bterm for bterm in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", bterm.getName())]
    outputs = [bterm for bterm in block.getBTerms() if re.match(r"^scan_out\[\d+\]$", bterm.getName())]
    if len(inputs) != len(outputs):
        raise TraceError("%d scan_in ports but %d scan_out ports" % (len(inputs), len(outputs)))
    return len(inputs)


def is_stitched(block, chain_count):
    """True when some scan_in port drives a scan input."""
    for index in range(chain_count):
        start = block.findBTerm("scan_in[%d]" % index)
        if start is None or start.getNet() is None:
            continue
        try:
            if trace_forward(start.getNet(), ("scan_en", "test_mode")):
                return True
        except TraceError:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a database as a list")
    parser.add_argument("database")
    parser.add_argument("--chains", type=int, help="number of chains (default: one for each scan_in port)")
    parser.add_argument("--out", required=True, help="chain list to write (CSV)")
    args = parser.parse_args()

    from openroad import Design, Tech

    if not os.path.isfile(args.database):
        print("FAIL: no database %s" % args.database)
        return 1
    print("Reading %s" % args.database)
    tech_session = Tech()
    design = Design(tech_session)
    design.readDb(args.database)
    block = design.getBlock()

    count = args.chains or scan_port_count(block)
    print("Tracing %d chains" % count)
    chains, problems = trace_chains(block, count)
    for problem in problems:
        print("  " + problem)
    if problems:
        print("FAIL: the chains could not be traced")
        return 1

    # Write one row a flop, scan_in first
    with open(args.out, "w") as out:
        out.write("chain,position,instance,domain,inversions_before\n")
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                out.write("%d,%d,%s,%s,%d\n" % (chain["index"], position, plain_name(flop.getName()), clock_domain(flop), chain["hops"][position]))
            out.write("%d,%d,%s,port,%d\n" % (chain["index"], len(chain["flops"]), chain["end"], chain["hops"][-1]))
            print("  chain %d: %d flops, %d inversions" % (chain["index"], len(chain["flops"]), chain["inversions"]))
    print("Wrote %s" % args.out)
    print("PASS")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
