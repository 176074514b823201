"""Scan shift simulation"""

import argparse
import csv
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.abspath(__file__)).rsplit(os.sep, 1)[0]
CHECKS = os.path.join(ROOT, "checks")


class CheckError(Exception):
    pass


def run(command, log_path, timeout, echo=False):
    print("  $ " + " ".join(command if len(command) < 12 else command[:11] + ["..."]))
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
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


def read_chains(path):
    """Length and inversion parity of each chain from a chain list."""
    lengths = {}
    inversions = {}
    with open(path, newline="") as chain_file:
        for row in csv.DictReader(chain_file):
            chain = int(row["chain"])
            inversions[chain] = inversions.get(chain, 0) + int(row["inversions_before"])
            if row["domain"] != "port":
                lengths[chain] = lengths.get(chain, 0) + 1
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise CheckError("%s lists chains %s" % (path, sorted(lengths)))
    return lengths, inversions


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("database", help="database with the stitched chains (placed or final)")
    parser.add_argument("--netlist", help="netlist to simulate (default: written from the database)")
    parser.add_argument("--chain-list", help="chain order written by the stitching script, held to the traced chains")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    for path in (args.database, args.netlist):
        if path and not os.path.isfile(path):
            raise CheckError("missing input %s" % path)
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError("missing tool %s" % tool)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    refs = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    liberty = os.path.join(refs, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_models = [os.path.join(refs, "sg13g2_sram/verilog", name) for name in (
        "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    for path in [liberty] + sram_models:
        if not os.path.isfile(path):
            raise CheckError("missing kit file %s" % path)
    os.makedirs(args.work, exist_ok=True)

    # Take a snapshot of the database
    # The flow may write the database again while this check runs.
    database = os.path.join(args.work, "design.odb")
    shutil.copy2(args.database, database)

    # Trace the chains in the database
    print("Tracing the chains of %s" % os.path.relpath(os.path.abspath(args.database), ROOT))
    chain_list = os.path.join(args.work, "chains.csv")
    code, text = run(["openroad", "-python", "-no_splash", "-exit", os.path.join(CHECKS, "scan_chains.py"), database, "--out", chain_list],
                     os.path.join(args.work, "chains.log"), 600)
    print("\n".join("    " + line for line in text.splitlines() if line.startswith("  chain") or "FAIL" in line))
    if code != 0 or "\nPASS" not in text:
        raise CheckError("the chains could not be traced")
    lengths, inversions = read_chains(chain_list)

    # Hold the stitching script's list to the traced chains
    if args.chain_list:
        if not os.path.isfile(args.chain_list):
            raise CheckError("missing input %s" % args.chain_list)
        with open(chain_list, newline="") as traced_file:
            traced = [(row["chain"], row["position"], row["instance"]) for row in csv.DictReader(traced_file) if row["domain"] != "port"]
        with open(args.chain_list, newline="") as listed_file:
            listed = [(row["chain"], row["position"], row["instance"].replace("\\", "")) for row in csv.DictReader(listed_file)]
        if traced != listed:
            differ = next((pair for pair in zip(traced, listed) if pair[0] != pair[1]), None)
            raise CheckError("%s differs from the traced chains (%d and %d flops%s)" % (
                args.chain_list, len(listed), len(traced), ", first at chain %s position %s" % differ[0][:2] if differ else ""))
        print("  %s lists the same %d flops in the same order" % (os.path.relpath(args.chain_list, ROOT), len(listed)))

    # Write the netlist from the database
    netlist = args.netlist and os.path.abspath(args.netlist)
    if netlist is None:
        netlist = os.path.join(args.work, "netlist.v")
        script = os.path.join(args.work, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write("read_db {%s}\nwrite_verilog {%s}\n" % (database, netlist))
        print("Writing the netlist of the database")
        code, _ = run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(args.work, "netlist.log"), 600)
        if code != 0 or not os.path.isfile(netlist):
            raise CheckError("openroad could not write the netlist")

    # Build the bench with cells from Liberty
    cells = os.path.join(args.work, "sg13g2_cells.v")
    print("Writing cell models from %s" % os.path.basename(liberty))
    code, _ = run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, cells)],
                  os.path.join(args.work, "cells.log"), 600)
    if code != 0:
        raise CheckError("yosys could not write the cell models")
    model_dir = os.path.join(args.work, "model")
    if os.path.isdir(model_dir):
        shutil.rmtree(model_dir)
    print("Building the bench with Verilator")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--top-module", "scan_shift_tb", "-GCHAINS=%d" % len(lengths), "-j", str(args.threads), "-Mdir", model_dir,
               os.path.join(CHECKS, "scan_shift_tb.sv"), netlist, cells, os.path.join(CHECKS, "models", "sg13g2_clock_gate.v")] + sram_models
    code, text = run(command, os.path.join(args.work, "verilator.log"), 3600)
    binary = os.path.join(model_dir, "Vscan_shift_tb")
    if code != 0 or not os.path.isfile(binary):
        errors = [line for line in text.splitlines() if line.startswith("%Error")]
        raise CheckError("Verilator failed: %s" % ("; ".join(errors[:3]) or "see the log"))

    # Shift through every chain
    plusargs = []
    for chain in range(len(lengths)):
        plusargs += ["+length%d=%d" % (chain, lengths[chain]), "+inverted%d=%d" % (chain, inversions[chain] % 2)]
    print("Shifting with test_mode = 1 and scan_en = 1")
    code, text = run([binary] + plusargs, os.path.join(args.work, "shift.log"), 1800, echo=True)
    if code != 0:
        raise CheckError("the simulation exited with %d" % code)
    if "SCAN SHIFT PASS" not in text or "SCAN SHIFT FAIL" in text:
        raise CheckError("a chain did not deliver its pattern")
    print("PASS")
    return 0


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
