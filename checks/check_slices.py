"""Slice placement check"""

import argparse
import csv
import math
import os
import sys

NAME_COLUMNS = ("instance", "inst", "name", "register", "cell")
COORDINATE_COLUMNS = (("x_um", "y_um", "um"), ("site_x_um", "site_y_um", "um"), ("x", "y", "um"), ("x_dbu", "y_dbu", "dbu"))


def read_sites(path):
    """Rows of (instance, x, y, unit) from the slice script's site list."""
    with open(path, newline="") as sites_file:
        lines = [line for line in sites_file if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames is None:
        raise ValueError("%s is empty" % path)
    columns = [name.strip().lower() for name in reader.fieldnames]
    by_lower = dict(zip(columns, reader.fieldnames))
    name_column = next((by_lower[name] for name in NAME_COLUMNS if name in by_lower), None)
    coordinates = next(((by_lower[x], by_lower[y], unit) for x, y, unit in COORDINATE_COLUMNS if x in by_lower and y in by_lower), None)
    if name_column is None or coordinates is None:
        raise ValueError("%s has columns %s: no instance name or site coordinates" % (path, ", ".join(reader.fieldnames)))
    sites = []
    for number, row in enumerate(reader, start=2):
        try:
            sites.append((row[name_column].strip(), float(row[coordinates[0]]), float(row[coordinates[1]]), coordinates[2]))
        except (TypeError, ValueError):
            raise ValueError("%s line %d cannot be read: %s" % (path, number, row))
    return sites, name_column, coordinates


def main():
    parser = argparse.ArgumentParser(description="Hold the slice-placed registers to their scripted sites")
    parser.add_argument("database", help="routed database (.odb)")
    parser.add_argument("--sites", required=True, help="site list written by the slice script")
    parser.add_argument("--limit", type=float, default=5.0, help="largest distance from the site, um")
    args = parser.parse_args()

    for path in (args.database, args.sites):
        if not os.path.isfile(path):
            print("FAIL: missing input %s" % path)
            return 1

    print("Reading %s" % args.sites)
    try:
        sites, name_column, coordinates = read_sites(args.sites)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1
    if not sites:
        print("FAIL: %s lists no register" % args.sites)
        return 1
    print("  %d registers, instance from %s, site from %s and %s in %s" % (len(sites), name_column, coordinates[0], coordinates[1], coordinates[2]))

    from openroad import Design, Tech

    print("Reading %s" % args.database)
    tech_session = Tech()
    design = Design(tech_session)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        print("FAIL: %s holds no block" % args.database)
        return 1
    dbu = float(block.getDbUnitsPerMicron())
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

    # Measure each register against its site
    missing = []
    unplaced = []
    far = []
    distances = []
    for name, x, y, unit in sites:
        inst = instances.get(name.replace("\\", ""))
        if inst is None:
            missing.append(name)
            continue
        if not inst.isPlaced():
            unplaced.append(name)
            continue
        scale = 1.0 if unit == "um" else 1.0 / dbu
        location_x, location_y = inst.getLocation()
        distance = math.hypot(location_x / dbu - x * scale, location_y / dbu - y * scale)
        distances.append(distance)
        if distance > args.limit:
            far.append((distance, name.replace("\\", ""), location_x / dbu, location_y / dbu, x * scale, y * scale))

    failures = []
    if missing:
        failures.append("%d registers are not in the database, e.g. %s" % (len(missing), ", ".join(missing[:3])))
    if unplaced:
        failures.append("%d registers are not placed, e.g. %s" % (len(unplaced), ", ".join(unplaced[:3])))
    if distances:
        distances.sort()
        print("Distance from the scripted site over %d registers: median %.2f um, max %.2f um" % (
            len(distances), distances[len(distances) // 2], distances[-1]))
    far.sort(reverse=True)
    for distance, name, location_x, location_y, x, y in far[:10]:
        print("  %s at (%.2f, %.2f) um is %.2f um from its site (%.2f, %.2f)" % (name, location_x, location_y, distance, x, y))
    if far:
        failures.append("%d registers lie more than %.1f um from their sites" % (len(far), args.limit))
    print()
    for failure in failures:
        print(failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:  # a crash must fail the check
        import traceback

        traceback.print_exc()
        print("FAIL: %s" % error)
        code = 1
    sys.stdout.flush()
    os._exit(code)
