# Clock tree census: cells by size, level and stage
#
# Usage: openroad -python -no_splash -exit flow/clock_cells.py DATABASE [REPORT]
#
# The tree is walked from each clock port through buffers, inverters and
# clock gates. A cell's level is its count of clock cells from the port,
# the port's own buffer being level 1. Stages take the names that the tree
# script gives its cells. Sinks are flop clock pins and SRAM clock pins.
import collections
import re
import sys

import odb

CLOCK_PORTS = ("core_clk", "hclk")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|s?lgcp|dlygate)\w*_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_")


def stage_of(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if name == "clkbuf_port":
        return "port buffer"
    if name.startswith("clkbuf_trunk"):
        return "trunk repeater"
    if name == "clkbuf_always_on":
        return "always-on root buffer"
    if GATE.match(master):
        return "root gate" if name.endswith("u_cell") else "fine gate"
    if name.startswith("clkbuf_gate_"):
        return "gate driver"
    if name.startswith("clkbalance"):
        return "balancing stage"
    if name.startswith("clkleaf_"):
        return "leaf group buffer"
    if name.startswith("clksplit_"):
        return "fanout split"
    if name.startswith("clkbuf_sram_"):
        return "SRAM lead buffer"
    if name.startswith("clkload"):
        return "dummy load"
    return "tree builder"


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: clock_cells.py DATABASE [REPORT]")
        print("FAIL: wrong arguments")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        print(f"FAIL: cannot read {sys.argv[1]}")
        sys.exit(1)
    block = db.getChip().getBlock()
    by_level = collections.Counter()
    by_stage = collections.Counter()
    by_master = collections.Counter()
    area = collections.Counter()
    sinks = collections.Counter()
    fanout = collections.Counter()
    seen = set()
    lines = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            print(f"FAIL: no clock port {port}")
            sys.exit(1)
        pending = [(bterm.getNet(), 0)]
        while pending:
            net, level = pending.pop()
            loads = [t for t in net.getITerms() if t.isInputSignal()]
            cells = 0
            for iterm in loads:
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    sinks[(port, "SRAM clock pin")] += 1
                    continue
                if master.isSequential() and not GATE.match(master.getName()):
                    sinks[(port, "flop clock pin")] += 1
                    continue
                if not CLOCK_CELL.match(master.getName()):
                    continue
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                cells += 1
                key = master.getName()
                by_level[(port, level + 1, key)] += 1
                by_stage[(port, stage_of(inst), key)] += 1
                by_master[key] += 1
                area[key] += master.getWidth() * master.getHeight()
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        pending.append((out.getNet(), level + 1))
            if net.getBTerms() and level == 0:
                continue
            fanout[len(loads)] += 1
    if not by_master:
        print("FAIL: no clock cells found")
        sys.exit(1)
    microns2 = block.getDbUnitsPerMicron() ** 2
    lines.append(f"Clock tree census of {sys.argv[1]}")
    lines.append("")
    lines.append("Cells by size")
    for key in sorted(by_master):
        lines.append(f"  {key:22s} {by_master[key]:6d} cells {area[key] / microns2:10.1f} um2")
    lines.append(f"  {'total':22s} {sum(by_master.values()):6d} cells {sum(area.values()) / microns2:10.1f} um2")
    lines.append("")
    lines.append("Cells by stage and size")
    for port, stage, key in sorted(by_stage):
        lines.append(f"  {port:8s} {stage:22s} {key:22s} {by_stage[(port, stage, key)]:6d}")
    lines.append("")
    lines.append("Cells by level (1 = first cell after the port) and size")
    for port, level, key in sorted(by_level):
        lines.append(f"  {port:8s} level {level:2d}  {key:22s} {by_level[(port, level, key)]:6d}")
    lines.append("")
    lines.append("Sinks")
    for port, kind in sorted(sinks):
        lines.append(f"  {port:8s} {kind:22s} {sinks[(port, kind)]:6d}")
    lines.append("")
    lines.append("Clock nets by load count")
    lines.append("  " + " ".join(f"{count}:{fanout[count]}" for count in sorted(fanout)))
    text = "\n".join(lines)
    print(text)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as report:
            report.write(text + "\n")


main()
