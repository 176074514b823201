"""Idle-power ratio"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "checks")
DESIGN_FILE = ["design.json"]
CORE_PERIOD_NS = 7.2727
CORNERS = {"typical": "typ_1p20V_25C", "slow": "slow_1p08V_125C"}
SRAM_MACROS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# Each run's measured phase, from the bench's own progress lines
WINDOWS = {
    "workload": (r"workload: phase stream, edge 0 at", r"workload: stream done"),
    "idle": (r"idle: phase idle", r"idle: 20000 quiet core cycles"),
}
NOTE_TIME = re.compile(r"^\[(\d+(?:\.\d+)?) ns")


class CheckError(Exception):
    pass


def run(command, log_path, timeout, cwd=ROOT, echo=False):
    print("  $ " + " ".join(command if len(command) < 12 else command[:11] + ["..."]))
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("timed out after %d s (see %s)" % (timeout, log_path))
    except OSError as error:
        raise CheckError("cannot run %s: %s" % (command[0], error))
    with open(log_path) as log:
        text = log.read()
    if echo:
        print(text, end="")
    print("    %.0f s, exit %d, log %s" % (time.time() - started, result.returncode, os.path.relpath(log_path, ROOT)))
    return result.returncode, text


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    refs = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    paths = {
        "stdcell_typ": os.path.join(refs, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
        "power_libs": {
            corner: [os.path.join(refs, "sg13g2_stdcell/lib/sg13g2_stdcell_%s.lib" % suffix)]
            + [os.path.join(refs, "sg13g2_sram/lib/%s_%s.lib" % (macro, suffix)) for macro in SRAM_MACROS]
            for corner, suffix in CORNERS.items()},
        "sram_models": [os.path.join(refs, "sg13g2_sram/verilog", name) for name in (
            "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")],
    }
    power_libs = [path for corner in CORNERS for path in paths["power_libs"][corner]]
    for path in [paths["stdcell_typ"]] + power_libs + paths["sram_models"]:
        if not os.path.isfile(path):
            raise CheckError("missing kit file %s" % path)
    return paths


def bench_plusargs(test):
    design_path = DESIGN_FILE[0]
    with open(os.path.join(ROOT, design_path)) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    for entry in bench["plusargs"]:
        if "+test=%s" % test in entry.split():
            return bench, entry.split()
    raise CheckError("%s has no bench run +test=%s" % (design_path, test))


def instance_lines(bench_path):
    """First and last line of the design's instance in the bench."""
    with open(bench_path) as bench_file:
        lines = bench_file.readlines()
    for number, line in enumerate(lines, start=1):
        if re.match(r"^\s*fbc\b[^;]*\bdut\b", line):
            for end, tail in enumerate(lines[number - 1:], start=number):
                if ";" in tail:
                    return number, end
    raise CheckError("%s has no instance dut of fbc" % bench_path)


def port_lines(netlist):
    """Line ranges that declare the top module's ports in a netlist."""
    with open(netlist) as netlist_file:
        lines = netlist_file.readlines()
    ranges = []
    inside = False
    ports = set()
    for number, line in enumerate(lines, start=1):
        if re.match(r"^\s*module\s+\\?fbc\b", line):
            inside = True
            continue
        if not inside:
            continue
        declaration = re.match(r"^\s*(input|output|inout|wire)\b[^;]*?(\\?\S+)\s*;", line)
        if declaration and (declaration.group(1) != "wire" or declaration.group(2) in ports):
            if declaration.group(1) != "wire":
                ports.add(declaration.group(2))
            if ranges and ranges[-1][1] == number - 1:
                ranges[-1][1] = number
            else:
                ranges.append([number, number])
        elif re.match(r"^\s*(endmodule|[A-Za-z_][\w$]*\s+\\?\S+\s*\()", line):
            break
    if not ports:
        raise CheckError("%s declares no port of fbc" % netlist)
    return ranges


def internal_lines(path):
    """Lines of a model file that declare a module's own variables."""
    lines = []
    ports = set()
    with open(path) as model_file:
        for number, line in enumerate(model_file, start=1):
            header = re.match(r"^\s*module\s+\S+\s*\((.*)\)\s*;", line)
            if header:
                ports = {name.strip() for name in header.group(1).split(",")}
                continue
            declaration = re.match(r"^\s*(reg|wire)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", line)
            if declaration and declaration.group(2) not in ports:
                lines.append(number)
    return lines


def build_simulation(netlist, work, threads, kit):
    """Verilate the bench against the netlist with cells from Liberty."""
    cells = os.path.join(work, "sg13g2_cells.v")
    print("Writing cell models from %s" % os.path.basename(kit["stdcell_typ"]))
    code, _ = run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (kit["stdcell_typ"], cells)],
                  os.path.join(work, "cells.log"), 600)
    if code != 0 or not os.path.isfile(cells):
        raise CheckError("yosys could not write the cell models")

    # Trace the cells' pins
    # Only the design's instance and the netlist's port declarations are
    # traced, because Verilator stops with an internal error (V3Localize) on
    # the bench's variables and on ports that alias them.
    bench, _ = bench_plusargs("workload")
    control = os.path.join(work, "trace.vlt")
    with open(control, "w") as out:
        out.write("`verilator_config\n")
        for path in bench["files"]:
            first, last = instance_lines(os.path.join(ROOT, path))
            out.write('tracing_off -file "*/%s" -lines 1-%d\n' % (os.path.basename(path), first - 1))
            out.write('tracing_off -file "*/%s" -lines %d-1000000\n' % (os.path.basename(path), last + 1))
        for first, last in port_lines(netlist):
            out.write('tracing_off -file "*/%s" -lines %d-%d\n' % (os.path.basename(netlist), first, last))
        for path in [cells, os.path.join(CHECKS, "models", "sg13g2_clock_gate.v")]:
            for number in internal_lines(path):
                out.write('tracing_off -file "*/%s" -lines %d\n' % (os.path.basename(path), number))
        for path in kit["sram_models"]:
            if "behavioral" in path:
                out.write('tracing_off -file "*/%s"\n' % os.path.basename(path))
    model_dir = os.path.join(work, "model")
    if os.path.isdir(model_dir):
        shutil.rmtree(model_dir)
    print("Building the bench on %s with Verilator" % os.path.relpath(netlist, ROOT))

    # Compile without optimization
    # The bench's main process becomes one coroutine of about 180,000 lines,
    # which the C++ compiler takes over half an hour to optimize.
    command = [
        "verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
        "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
        "--output-split", "20000", "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000",
        "--top-module", bench["top"], "-j", str(threads), "-Mdir", model_dir,
        "-CFLAGS", "-DVM_TOP=V%s -DVM_TOP_HEADER='\"V%s.h\"'" % (bench["top"], bench["top"]),
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
    ]
    command += [control] + [os.path.join(ROOT, path) for path in bench["files"]]
    command += [netlist, cells, os.path.join(CHECKS, "models", "sg13g2_clock_gate.v")] + kit["sram_models"]
    command += [os.path.join(CHECKS, "activity_main.cpp")]
    code, text = run(command, os.path.join(work, "verilator.log"), 3600)
    binary = os.path.join(model_dir, "V" + bench["top"])
    if code != 0 or not os.path.isfile(binary):
        errors = [line for line in text.splitlines() if line.startswith("%Error")]
        raise CheckError("Verilator failed: %s" % ("; ".join(errors[:3]) or "see the log"))
    return binary


def simulate(binary, test, work, saif=None, window=None):
    _, plusargs = bench_plusargs(test)
    command = [binary] + plusargs + ["+period_ns=%s" % CORE_PERIOD_NS]
    if saif:
        command += ["+saif_file=" + saif, "+saif_from_ns=%.3f" % window[0], "+saif_to_ns=%.3f" % window[1]]
    log_path = os.path.join(work, "%s%s.log" % (test, "_saif" if saif else ""))
    code, text = run(command, log_path, 3600)
    lines = text.splitlines()
    if code != 0:
        raise CheckError("the %s run exited with %d" % (test, code))
    if any("BENCH FAIL" in line for line in lines) or not any(line.strip() == "BENCH PASS" for line in lines):
        raise CheckError("the %s run did not pass on the netlist (see %s)" % (test, log_path))
    return lines


def find_window(lines, test):
    start_pattern, end_pattern = WINDOWS[test]
    start = end = None
    for line in lines:
        match = NOTE_TIME.match(line)
        if not match:
            continue
        if start is None and re.search(start_pattern, line):
            start = float(match.group(1))
        if re.search(end_pattern, line):
            end = float(match.group(1))
    if start is None or end is None or end <= start:
        raise CheckError("the %s run printed no phase from %r to %r" % (test, start_pattern, end_pattern))
    return start, end


def saif_duration_ns(saif):
    """The SAIF's own duration, which must equal the window."""
    with open(saif) as saif_file:
        header = saif_file.read(2000)
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", header)
    if not duration or not timescale:
        raise CheckError("%s has no DURATION or TIMESCALE" % saif)
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[timescale.group(2)]
    return int(duration.group(1)) * int(timescale.group(1)) * unit


POWER_TCL = r"""
foreach lib $libraries { read_liberty $lib }
if {$database ne ""} {
  read_db $database
} else {
  read_verilog $netlist
  link_design fbc
}
if {$sdc ne ""} {
  set ::clock_tree_built 1
  read_sdc $sdc
} else {
  create_clock -name core_clk -period 7.2727 [get_ports core_clk]
  create_clock -name hclk -period 20.0 [get_ports hclk]
  set_clock_groups -asynchronous -group core_clk -group hclk
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} elseif {$database ne ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
# Hold the data and control inputs still
# The bench's quiet inputs are not traced, and the clocks take their activity
# from their definitions.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk hclk}} { lappend inputs $port }
}
set_power_activity -input_ports $inputs -activity 0.0 -duty 0.5
foreach {run saif} $saifs {
  puts "RUN $run"
  read_saif -scope $scope $saif
  report_activity_annotation
  report_power -digits 6 -format json
}
"""


def measure_power(args, saifs, work, corner, libraries):
    script = os.path.join(work, "power_%s.tcl" % corner)

    def tcl_list(items):
        return "{" + " ".join("{%s}" % item for item in items) + "}"

    with open(script, "w") as out:
        out.write("set libraries %s\n" % tcl_list(libraries))
        out.write("set database {%s}\n" % (args.database or ""))
        out.write("set netlist {%s}\n" % args.netlist)
        out.write("set sdc {%s}\n" % (args.sdc or ""))
        out.write("set spef {%s}\n" % (args.spef or ""))
        out.write("set scope {%s}\n" % args.scope)
        out.write("set saifs %s\n" % tcl_list([item for pair in saifs for item in pair]))
        out.write(POWER_TCL)
    tool = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script] if args.database else ["sta", "-no_init", "-no_splash", "-exit", script]
    print("Reporting power at the %s corner, %s (%s)" % (
        corner, CORNERS[corner], "database " + os.path.relpath(args.database, ROOT) if args.database else "netlist, no parasitics"))
    code, text = run(tool, os.path.join(work, "power_%s.log" % corner), 3600)
    if code != 0:
        raise CheckError("power analysis at the %s corner failed (see the log)" % corner)

    # Read each run's annotation and power groups
    results = {}
    for section in text.split("RUN ")[1:]:
        run_name = section.split()[0]
        annotation = re.findall(r"^(\S[\w ]*?)\s+(\d+)\s+(\d+)\s+(\d+)\s*$", section, re.MULTILINE)
        start = section.find("{")
        end = section.rfind("}")
        if start < 0 or end < 0:
            raise CheckError("no power report for the %s run at the %s corner" % (run_name, corner))
        try:
            report = json.loads(section[start:end + 1])
        except ValueError as error:
            raise CheckError("cannot read the power report of the %s run at the %s corner: %s" % (run_name, corner, error))
        results[run_name] = {"report": report, "annotation": annotation, "text": section[:start]}
    if set(results) != {run_name for run_name, _ in saifs}:
        missing = sorted({run_name for run_name, _ in saifs} - set(results))
        raise CheckError("power reports missing at the %s corner for %s" % (corner, ", ".join(missing)))
    return results


def group_power(report, group):
    """Total power in W of one group of a JSON power report."""
    for key, value in report.items():
        if key.lower() == group:
            if isinstance(value, dict):
                for total_key in ("total", "Total", "total_power"):
                    if total_key in value:
                        return float(value[total_key])
            return float(value)
    raise CheckError("the power report has no group %s (groups: %s)" % (group, ", ".join(report)))


def main():
    parser = argparse.ArgumentParser(description="Measure the idle-power ratio on a gate-level netlist")
    parser.add_argument("--netlist", help="gate-level netlist to simulate (default: written from the database)")
    parser.add_argument("--database", help="database the netlist was written from (default: power from the netlist alone)")
    parser.add_argument("--spef", help="extracted parasitics")
    parser.add_argument("--sdc", help="constraints (default: the two clocks alone)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "idle_power"))
    parser.add_argument("--design", default="design.json", help="design file whose bench gives the runs")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle/workload ratio at the slow corner, percent")
    parser.add_argument("--clock-limit", type=float, default=11.0,
                        help="largest clock-group power of the workload at the typical corner, mW")
    parser.add_argument("--report-clock", action="store_true",
                        help="report the clock group against its limit without judging it (the hand-off's report)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--scope", default="TOP/fbc_tb/dut", help="SAIF instance of the design")
    parser.add_argument("--coverage", type=float, default=95.0, help="smallest share of pins with simulated activity, percent")
    parser.add_argument("--reuse", help="take the activity recorded in this earlier work folder (same netlist)")
    args = parser.parse_args()
    DESIGN_FILE[0] = args.design
    args.work = os.path.abspath(args.work)

    for path in [args.netlist, args.database, args.spef, args.sdc]:
        if path and not os.path.isfile(path):
            raise CheckError("missing input %s" % path)
    for tool in ["yosys", "verilator", "sta" if not args.database else "openroad"]:
        if shutil.which(tool) is None:
            raise CheckError("missing tool %s" % tool)
    if not args.netlist and not args.database:
        raise CheckError("give a netlist, a database or both")
    args.database = args.database and os.path.abspath(args.database)
    args.spef = args.spef and os.path.abspath(args.spef)
    args.sdc = args.sdc and os.path.abspath(args.sdc)
    os.makedirs(args.work, exist_ok=True)
    kit = kit_paths()

    # Take a snapshot of the database and its netlist
    # The flow may write the database again while the runs take their time.
    if args.database:
        snapshot = os.path.join(args.work, "design.odb")
        shutil.copy2(args.database, snapshot)
        print("Copied %s to %s" % (os.path.relpath(args.database, ROOT), os.path.relpath(snapshot, ROOT)))
        args.database = snapshot
        if not args.netlist:
            args.netlist = os.path.join(args.work, "netlist.v")
            script = os.path.join(args.work, "write_netlist.tcl")
            with open(script, "w") as out:
                out.write("read_db {%s}\nwrite_verilog {%s}\n" % (snapshot, args.netlist))
            code, _ = run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(args.work, "netlist.log"), 600)
            if code != 0 or not os.path.isfile(args.netlist):
                raise CheckError("openroad could not write the netlist")
    args.netlist = os.path.abspath(args.netlist)

    # Reuse recorded activity when asked
    saifs = []
    if args.reuse:
        for test in ("workload", "idle"):
            saif = os.path.join(args.reuse, "%s.saif" % test)
            if not os.path.isfile(saif) or os.path.getmtime(saif) < os.path.getmtime(args.netlist):
                raise CheckError("%s is missing or older than the netlist" % saif)
            print("Taking the activity of +test=%s from %s" % (test, os.path.relpath(saif, ROOT)))
            saifs.append((test, saif))
    else:
        binary = build_simulation(args.netlist, args.work, args.threads, kit)

    # Find each window, then record its activity
    for test in ("workload", "idle") if not args.reuse else ():
        print("Running +test=%s to find its window" % test)
        lines = simulate(binary, test, args.work)
        window = find_window(lines, test)
        print("  window %.1f to %.1f ns (%.0f core cycles)" % (window[0], window[1], (window[1] - window[0]) / CORE_PERIOD_NS))
        saif = os.path.join(args.work, "%s.saif" % test)
        if os.path.exists(saif):
            os.remove(saif)
        print("Running +test=%s with activity" % test)
        simulate(binary, test, args.work, saif, window)
        if not os.path.isfile(saif):
            raise CheckError("the %s run wrote no SAIF" % test)
        duration = saif_duration_ns(saif)
        print("  %s: %.1f ns recorded" % (os.path.relpath(saif, ROOT), duration))
        if abs(duration - (window[1] - window[0])) > CORE_PERIOD_NS:
            raise CheckError("the SAIF covers %.1f ns, not the window's %.1f ns" % (duration, window[1] - window[0]))
        saifs.append((test, saif))

    results = {corner: measure_power(args, saifs, args.work, corner, kit["power_libs"][corner]) for corner in CORNERS}

    # Compare standard-cell power at each corner
    failures = []
    cell_power = {}
    annotation = {}
    for corner, suffix in CORNERS.items():
        print("Power at the %s corner (%s)" % (corner, suffix))
        cell_power[corner] = {}
        for test, _ in saifs:
            report = results[corner][test]["report"]
            total = group_power(report, "total")
            macro = group_power(report, "macro")
            pad = group_power(report, "pad")
            cell_power[corner][test] = total - macro - pad
            print("%-8s standard cells %.4f mW (clock %.4f, sequential %.4f, combinational %.4f), macros %.4f mW" % (
                test, cell_power[corner][test] * 1e3, group_power(report, "clock") * 1e3,
                group_power(report, "sequential") * 1e3, group_power(report, "combinational") * 1e3, macro * 1e3))
            section = results[corner][test]["text"]
            counts = {kind: int(count) for kind, count in re.findall(r"^(saif|unannotated)\s+(\d+)\s*$", section, re.MULTILINE)}
            if "saif" not in counts:
                raise CheckError("no activity annotation count for the %s run at the %s corner" % (test, corner))
            annotation[corner, test] = counts
            coverage = 100.0 * counts["saif"] / max(1, counts["saif"] + counts.get("unannotated", 0))
            print("    %.1f%% of the pins have activity from the simulation" % coverage)
            if coverage < args.coverage:
                failures.append("the %s run annotates %.1f%% of the pins at the %s corner, below %.0f%%: "
                                "does the netlist match the database?" % (test, coverage, corner, args.coverage))
            for line in section.splitlines():
                if re.match(r"^\s*(Annotated|Unannotated|Total|Type|Primary|Clock|Internal|Sequential|Combinational|Macro|Pad|Port|-)", line) and line.strip():
                    print("    " + line.rstrip())
        if cell_power[corner]["workload"] <= 0:
            raise CheckError("workload standard-cell power is not positive at the %s corner" % corner)

    # Hold both corners to the same activity
    for test, _ in saifs:
        if annotation["typical", test] != annotation["slow", test]:
            failures.append("the %s run annotates different pins at the two corners (%s against %s)" % (
                test, annotation["typical", test], annotation["slow", test]))

    # Judge the ratio at the slow corner
    print()
    ratio = {corner: 100.0 * cell_power[corner]["idle"] / cell_power[corner]["workload"] for corner in CORNERS}
    for corner, note in (("typical", "not judged"), ("slow", "limit %g%%" % args.limit)):
        print("Idle/workload standard-cell power at the %s corner (%s): %.2f%% (%.3f mW against %.3f mW, %s)" % (
            corner, CORNERS[corner], ratio[corner], cell_power[corner]["idle"] * 1e3,
            cell_power[corner]["workload"] * 1e3, note))
    if ratio["slow"] > args.limit:
        failures.append("idle power is %.2f%% of the workload's at the slow corner, above %g%%" % (ratio["slow"], args.limit))

    # Judge the clock network at the typical corner
    clock_mw = {corner: group_power(results[corner]["workload"]["report"], "clock") * 1e3 for corner in CORNERS}
    print("Workload clock network at the typical corner (%s): %.2f mW (limit %g mW%s)" % (
        CORNERS["typical"], clock_mw["typical"], args.clock_limit,
        ", judged by the own check, not here" if args.report_clock else ""))
    print("Workload clock network at the slow corner (%s): %.2f mW (not judged)" % (CORNERS["slow"], clock_mw["slow"]))
    if clock_mw["typical"] > args.clock_limit and not args.report_clock:
        failures.append("the workload's clock network takes %.2f mW at the typical corner, above %g mW" % (
            clock_mw["typical"], args.clock_limit))
    if not args.spef:
        print("note: no SPEF given, so wire loads are %s" % ("estimated from placement" if args.database else "left out"))
    print()
    for failure in failures:
        print(failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        code = main()
    except CheckError as error:
        print("FAIL: %s" % error)
        code = 1
    except Exception as error:  # a crash must fail the check
        import traceback

        traceback.print_exc()
        print("FAIL: %s" % error)
        code = 1
    sys.stdout.flush()
    sys.exit(code)
