"""Pin table of the block abstract"""

import argparse
import re
import sys

EDGE_ORDER = ("north", "east", "south", "west")


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None:
        sys.exit(f"{path} has no SIZE")
    return size, pins


def edge_of(shape, width, height):
    """The die edge a shape touches and its centre along that edge, in um."""
    _, x0, y0, x1, y1 = shape
    touches = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}
    for edge in EDGE_ORDER:
        if touches[edge]:
            along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
            return edge, along
    return None, None


def bus_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_signals(pins, width, height):
    """Rows of edge, port, direction, layers and the two end pins, west to east or south to north."""
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        placed = [(edge_of(shape, width, height), shape[0]) for shape in pin["shapes"]]
        placed = [(edge, along, layer) for (edge, along), layer in placed if edge]
        if not placed:
            sys.exit(f"pin {name} touches no edge of the block")
        edge, along, layer = placed[0]
        base, bit = bus_name(name)
        group = groups.setdefault((edge, base), {"bits": [], "along": [], "layers": set(), "direction": pin["direction"]})
        group["bits"].append(bit)
        group["along"].append(along)
        group["layers"].add(layer)
    rows = []
    for (edge, base), group in groups.items():
        placed = sorted(zip(group["along"], group["bits"]), key=lambda item: item[0])
        bits = [bit for _, bit in placed if bit is not None]
        port = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        if bits and len(bits) != max(bits) - min(bits) + 1:
            port = f"{base}[{','.join(str(bit) for bit in sorted(bits, reverse=True))}]"
        rows.append((EDGE_ORDER.index(edge), placed[0][0], edge, port, group["direction"],
                     ", ".join(sorted(group["layers"])), placed[0], placed[-1]))
    rows.sort()
    return [row[2:] for row in rows]


def span(first, last):
    """Positions of the two end pins of a group, with their bits."""
    if first == last:
        return f"{first[0]:.2f}"
    return f"{first[0]:.2f} [{first[1]}] to {last[0]:.2f} [{last[1]}]"


def supply_rows(pins):
    """Straps of each supply net, which run north and south."""
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append((name, pin["use"].lower(), ", ".join(layers), len(centres), widths, pitches,
                     centres[0], centres[-1], min(shape[2] for shape in pin["shapes"]),
                     max(shape[4] for shape in pin["shapes"])))
    return rows


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the pins of a block abstract by edge")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list table")
    parser.add_argument("--edge", choices=EDGE_ORDER, help="print the pins of this edge only")
    args = parser.parse_args()

    (width, height), pins = read_lef(args.lef)
    print(f"Read {len(pins)} pins of a {width} x {height} um block from {args.lef}", file=sys.stderr)
    signals = [row for row in group_signals(pins, width, height) if args.edge in (None, row[0])]
    supplies = supply_rows(pins)

    # Print the signal pins
    if args.rst:
        rows = []
        for edge, port, direction, layers, first, last in signals:
            rows.append(([] if args.edge else [edge]) + [f"``{port}``", direction, layers, span(first, last)])
        header = ["Port", "Direction", "Layer", "Position (um)"]
        print(list_table(header if args.edge else ["Edge"] + header, rows))
        return
    for edge, port, direction, layers, first, last in signals:
        print(f"{edge:6} {port:22} {direction:7} {layers:8} {span(first, last)}")

    # Print the pin shapes and the supply pins
    print()
    shapes = {}
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                shapes.setdefault(layer, set()).add(tuple(sorted((round(x1 - x0, 3), round(y1 - y0, 3)))))
    for layer, sizes in sorted(shapes.items()):
        print(f"{layer} signal pins: {', '.join(f'{a} x {b} um' for a, b in sorted(sizes))}")
    for name, use, layers, count, widths, pitches, first, last, bottom, top in supplies:
        print(f"{name} ({use}): {count} straps on {layers}, {'/'.join(map(str, widths))} um wide at a pitch of "
              f"{'/'.join(map(str, pitches))} um, x from {first:.2f} to {last:.2f}, y from {bottom:.2f} to {top:.2f} um")


if __name__ == "__main__":
    main()
