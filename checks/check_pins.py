"""Pin check of the block abstract"""

import argparse
import collections
import csv
import re
import sys

from lef_pins import COLUMNS, PinError, number, read_shapes

SIZE_LINE = re.compile(r"^#\s*size\s+(\S+)\s+by\s+(\S+)\s+um\s*$")
LISTED = 30


def read_reference(path):
    """Block size and pin shapes of the reference table."""
    size = None
    lines = []
    try:
        with open(path, newline="") as table:
            for line in table:
                match = SIZE_LINE.match(line)
                if match:
                    size = (number(match.group(1)), number(match.group(2)))
                elif not line.startswith("#"):
                    lines.append(line)
    except (OSError, ValueError) as error:
        raise PinError(f"cannot read {path}: {error}")
    if size is None:
        raise PinError(f"{path} has no size line")

    reader = csv.DictReader(lines)
    if tuple(reader.fieldnames or ()) != COLUMNS:
        raise PinError(f"{path} has the columns {reader.fieldnames}, not {', '.join(COLUMNS)}")
    rows = []
    for row_number, row in enumerate(reader, start=1):
        if None in row or None in row.values():
            raise PinError(f"{path} row {row_number} does not have {len(COLUMNS)} cells")
        try:
            row.update({key: number(row[key]) for key in ("x0", "y0", "x1", "y1")})
        except ValueError:
            raise PinError(f"{path} row {row_number} has a rectangle that is not numbers")
        rows.append(row)
    if not rows:
        raise PinError(f"{path} lists no pins")
    return size, rows


def by_pin(rows):
    pins = collections.OrderedDict()
    for row in rows:
        pin = pins.setdefault(row["pin"], {"direction": row["direction"], "use": row["use"], "shapes": []})
        pin["shapes"].append((row["layer"], row["side"], row["x0"], row["y0"], row["x1"], row["y1"]))
    return pins


def rectangle(shape):
    return "(" + " ".join(shape[2:]) + ")"


def shape_differences(name, reference, found):
    """Shapes of one pin that are not in the reference, and the reference shapes it lacks."""
    lacking = list((collections.Counter(reference) - collections.Counter(found)).elements())
    extra = list((collections.Counter(found) - collections.Counter(reference)).elements())
    differences = []

    # Pair the changed shapes in order and name what changed
    for old, new in zip(lacking, extra):
        changes = []
        if new[0] != old[0]:
            changes.append(f"on {new[0]}, reference {old[0]}")
        if new[1] != old[1]:
            changes.append(f"on the {new[1]} side, reference {old[1]}")
        if new[2:] != old[2:]:
            changes.append(f"at {rectangle(new)}, reference {rectangle(old)}")
        differences.append(f"pin {name} " + ", ".join(changes))

    # List the shapes left over
    for old in lacking[len(extra):]:
        differences.append(f"pin {name} lacks its {old[0]} shape at {rectangle(old)}")
    for new in extra[len(lacking):]:
        differences.append(f"pin {name} has an extra {new[0]} shape at {rectangle(new)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Hold the pins and size of a block abstract to a reference table")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--reference", required=True, help="pin table written by checks/pin_reference.py")
    args = parser.parse_args()

    print(f"Reading reference {args.reference}")
    try:
        reference_size, reference_rows = read_reference(args.reference)
    except PinError as error:
        print(f"FAIL: {error}")
        return 1
    reference = by_pin(reference_rows)
    print(f"  {len(reference)} pins with {len(reference_rows)} shapes on a {reference_size[0]} by {reference_size[1]} um block")

    print(f"Reading {args.lef}")
    try:
        size, rows = read_shapes(args.lef)
    except PinError as error:
        print(f"FAIL: {error}")
        return 1
    found = by_pin(rows)
    print(f"  {len(found)} pins with {len(rows)} shapes on a {size[0]} by {size[1]} um block")
    failures = []

    # Compare the size
    print("Size")
    if size != reference_size:
        failures.append(f"size {size[0]} by {size[1]} um, reference {reference_size[0]} by {reference_size[1]} um")
    print(f"  {'differs' if failures else 'matches'}")

    # Compare the pins by name
    print("Pins")
    differences = []
    for name in reference:
        if name not in found:
            differences.append(f"pin {name} is missing")
    for name in found:
        if name not in reference:
            differences.append(f"pin {name} is not in the reference")
    for name, pin in reference.items():
        if name not in found:
            continue
        for key in ("direction", "use"):
            if found[name][key] != pin[key]:
                differences.append(f"pin {name} has {key} {found[name][key]}, reference {pin[key]}")
        differences.extend(shape_differences(name, pin["shapes"], found[name]["shapes"]))
    for difference in differences[:LISTED]:
        print(f"  {difference}")
    if len(differences) > LISTED:
        print(f"  and {len(differences) - LISTED} more")
    counted = f"{len(differences)} difference{'' if len(differences) == 1 else 's'}"
    print(f"  {len(reference)} reference pins, {counted}")
    if differences:
        failures.append(f"{counted} in the pins")

    print()
    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print(f"PASS: {len(found)} pins, {len(rows)} shapes and the size match {args.reference}")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:  # a crash must fail the check
        import traceback

        traceback.print_exc()
        print(f"FAIL: {error}")
        code = 1
    sys.exit(code)
