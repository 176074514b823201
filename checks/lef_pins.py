"""Pin shapes of a block abstract"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from pin_table import edge_of, read_lef  # noqa: E402

COLUMNS = ("pin", "direction", "use", "layer", "side", "x0", "y0", "x1", "y1")
UNREAD_GEOMETRY = ("POLYGON", "PATH", "VIA")


class PinError(Exception):
    pass


def number(value):
    """A coordinate in um as the LEF writer prints it."""
    return f"{float(value):.3f}".rstrip("0").rstrip(".")


def unread_lines(path):
    """Pin geometry that read_lef would skip or misread, by line number."""
    problems = []
    macros = 0
    pin = None
    layer = None
    with open(path) as lef:
        for line_number, line in enumerate(lef, start=1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros += 1
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin is None:
                continue
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "PORT":
                layer = None
            elif words[0] == "LAYER":
                layer = words[1] if len(words) > 1 else None
            elif words[0] == "RECT":
                try:
                    [float(word) for word in words[1:]]
                except ValueError:
                    problems.append(f"line {line_number}: rectangle of {pin} not in plain coordinates")
                    continue
                if len(words) != 5:
                    problems.append(f"line {line_number}: rectangle of {pin} has {len(words) - 1} numbers")
                elif layer is None:
                    problems.append(f"line {line_number}: rectangle of {pin} has no layer")
            elif words[0] in UNREAD_GEOMETRY:
                problems.append(f"line {line_number}: {words[0]} of {pin} is not read")
    if macros != 1:
        problems.append(f"{macros} macros instead of one")
    return problems


def read_shapes(path):
    """Block size and one row per pin shape, in the order of the LEF."""
    try:
        problems = unread_lines(path)
        (width, height), pins = read_lef(path)
    except SystemExit as error:
        raise PinError(str(error))
    except (OSError, ValueError, IndexError) as error:
        raise PinError(f"cannot read {path}: {error}")
    if problems:
        raise PinError(f"cannot read the pins of {path}, first at {problems[0]} ({len(problems)} in all)")
    if not pins:
        raise PinError(f"{path} has no pins")

    # Name a side for each shape
    rows = []
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise PinError(f"pin {name} in {path} has no shape")
        for shape in pin["shapes"]:
            # A shape that touches no edge of the block, as a supply strap does, gets the side none.
            side, _ = edge_of(shape, width, height)
            rows.append({"pin": name, "direction": pin["direction"], "use": pin["use"], "layer": shape[0],
                         "side": side or "none", "x0": number(shape[1]), "y0": number(shape[2]),
                         "x1": number(shape[3]), "y1": number(shape[4])})
    return (number(width), number(height)), rows
