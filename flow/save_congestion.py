# Global route congestion map of fbc
import os
import sys

# Restart under OpenROAD when started by plain Python
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from save_image import MACRO_COLOUR, Canvas, draw_frame, draw_macros, open_block, save_with_legend  # noqa: E402

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Colour bins
# The global router counts the tracks that layer adjustments and obstructions
# remove as used, so the tracks left over are what it could still route.
OVERFLOW_BINS = [
    (4, "overflow 4 or more", "#4a0009"),
    (2, "overflow 2 to 3", "#99000d"),
    (1, "overflow 1", "#e31a1c"),
]
FREE_BINS = [
    (0, "full, no track free", "#fb7a5a"),
    (3, "1 to 3 tracks free", "#fdae61"),
    (7, "4 to 7 tracks free", "#fee08b"),
    (15, "8 to 15 tracks free", "#fff7d1"),
]
HOT_SPOTS = 6


def grid_lines(pattern_count, pattern, end):
    lines = []
    for index in range(pattern_count):
        origin, count, step = pattern(index)
        lines.extend(origin + step * number for number in range(count))
    return lines + [end]


def clusters(cells):
    """Groups GCells that touch, corners included"""
    left = set(cells)
    groups = []
    while left:
        pending = [left.pop()]
        group = []
        while pending:
            column, row = pending.pop()
            group.append((column, row))
            for neighbour in [(column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]:
                if neighbour in left:
                    left.remove(neighbour)
                    pending.append(neighbour)
        groups.append(group)
    return groups


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: save_congestion.py ODB PNG")
    source, picture = sys.argv[1:3]
    print(f"Reading {source}")
    database = open_block(source)
    block = database.getChip().getBlock()
    tech = database.getTech()
    microns = block.getDbUnitsPerMicron()

    # Read the GCell grid
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"{source} holds no GCell grid: route it globally first")
    die = block.getDieArea()
    xs = grid_lines(grid.getNumGridPatternsX(), grid.getGridPatternX, die.xMax())
    ys = grid_lines(grid.getNumGridPatternsY(), grid.getGridPatternY, die.yMax())
    print(f"GCell grid: {len(xs) - 1} x {len(ys) - 1} GCells of {(xs[1] - xs[0]) / microns:.2f} um")

    # Sum free tracks and overflow by GCell
    free = {}
    overflow = {}
    worst_layer = {}
    layer_totals = []
    for name in SIGNAL_LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            sys.exit(f"the technology has no layer {name}")
        layer_overflow = layer_cells = 0
        for column in range(len(xs) - 1):
            for row in range(len(ys) - 1):
                left_over = int(grid.getCapacity(layer, column, row) - grid.getUsage(layer, column, row))
                cell = (column, row)
                free[cell] = free.get(cell, 0) + max(0, left_over)
                if left_over < 0:
                    overflow[cell] = overflow.get(cell, 0) - left_over
                    if -left_over > worst_layer.get(cell, (0, ""))[0]:
                        worst_layer[cell] = (-left_over, name)
                    layer_overflow -= left_over
                    layer_cells += 1
        layer_totals.append((name, layer_overflow, layer_cells))
        print(f"{name}: overflow {layer_overflow} in {layer_cells} GCells")
    if not any(grid.getUsage(tech.findLayer(name), column, row) for name in SIGNAL_LAYERS
               for column in range(len(xs) - 1) for row in range(len(ys) - 1)):
        sys.exit(f"{source} holds no GCell usage: route it globally first")

    # Draw the free tracks outside the macros and the overflow everywhere
    canvas = Canvas()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for (column, row), tracks in free.items():
        box = (xs[column] / microns, ys[row] / microns, xs[column + 1] / microns, ys[row + 1] / microns)
        if (column, row) in overflow:
            label, colour = next((label, colour) for lower, label, colour in OVERFLOW_BINS
                                 if overflow[(column, row)] >= lower)
        else:
            x, y = (xs[column] + xs[column + 1]) / 2, (ys[row] + ys[row + 1]) / 2
            if any(macro.xMin() < x < macro.xMax() and macro.yMin() < y < macro.yMax() for macro in macros):
                continue
            found = [(label, colour) for upper, label, colour in FREE_BINS if tracks <= upper]
            if not found:
                continue
            label, colour = found[0]
        counts[label] = counts.get(label, 0) + 1
        canvas.box(*box, colour, order=1)
    print("GCells: " + ", ".join(f"{label} {counts.get(label, 0)}" for _, label, _ in OVERFLOW_BINS + FREE_BINS))

    # List the hot spots
    print(f"Total overflow {sum(overflow.values())} in {len(overflow)} GCells. Hot spots (um):")
    groups = sorted(clusters(overflow), key=lambda group: sum(overflow[cell] for cell in group), reverse=True)
    for group in groups[:HOT_SPOTS]:
        columns = [column for column, _ in group]
        rows = [row for _, row in group]
        layers = {}
        for cell in group:
            layers[worst_layer[cell][1]] = layers.get(worst_layer[cell][1], 0) + 1
        print(f"  x {xs[min(columns)] / microns:6.1f} to {xs[max(columns) + 1] / microns:6.1f}, "
              f"y {ys[min(rows)] / microns:6.1f} to {ys[max(rows) + 1] / microns:6.1f}: "
              f"overflow {sum(overflow[cell] for cell in group)} in {len(group)} GCells, "
              f"peak {max(overflow[cell] for cell in group)}, mostly {max(layers, key=layers.get)}")

    draw_macros(canvas, block, hollow=True)
    draw_frame(canvas, block)
    entries = [(label, colour) for _, label, colour in OVERFLOW_BINS + FREE_BINS]
    entries.append(("macro, pin edge", MACRO_COLOUR))
    entries.append(("Tracks summed over Metal2 to Metal5", None))
    for name, layer_overflow, layer_cells in layer_totals:
        entries.append((f"{name} overflow {layer_overflow} in {layer_cells} GCells", None))
    die = [value / microns for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    save_with_legend(canvas, die, entries, picture, columns=2)


if __name__ == "__main__":
    main()
