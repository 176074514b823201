"""Abstract with one pin moved 0.48 um along its edge"""

import re
import sys

STEP = 0.48
RECT = re.compile(r"^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;.*)$", re.DOTALL)


def text(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


source, target = sys.argv[1], sys.argv[2]
with open(source) as lef:
    lines = lef.readlines()

# Read the block size
size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
if size is None:
    sys.exit("%s has no SIZE" % source)
height = float(size[3])

# Find the first rectangle of a signal pin
pin = None
use = None
for index, line in enumerate(lines):
    words = line.replace(";", " ").split()
    if words[:1] == ["PIN"]:
        pin, use = words[1], "SIGNAL"
    elif words[:1] == ["USE"] and pin:
        use = words[1]
    elif words[:1] == ["RECT"] and pin and use == "SIGNAL":
        break
else:
    sys.exit("%s has no signal pin" % source)
match = RECT.match(lines[index])
if match is None:
    sys.exit("cannot read the rectangle of %s: %s" % (pin, lines[index].strip()))

# Move it along its edge
parts = list(match.groups())
y0, y1 = float(parts[3]), float(parts[7])
along_x = y0 <= 0.0 or y1 >= height
for position in ((1, 5) if along_x else (3, 7)):
    parts[position] = text(float(parts[position]) + STEP)
lines[index] = "".join(parts)
with open(target, "w") as lef:
    lef.writelines(lines)
print("moved pin %s by %.2f um in %s, from (%s %s %s %s) to (%s %s %s %s)" % (
    pin, STEP, "x" if along_x else "y", *match.groups()[1:8:2], *parts[1:8:2]))
