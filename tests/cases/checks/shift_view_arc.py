"""Liberty view with one setup value moved 50 ps"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as view:
    text = view.read()

# Move the first setup_rising rise_constraint
match = re.search(r'pin\("([^"]+)"\)[^}]*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("(-?[0-9.]+)"\)',
                  text)
if not match:
    sys.exit("%s holds no scalar setup_rising table" % source)
value = float(match.group(2)) + 0.050
text = text[:match.start(2)] + "%.5f" % value + text[match.end(2):]
with open(target, "w") as view:
    view.write(text)
print("moved the setup_rise value of %s from %s to %.5f ns" % (match.group(1), match.group(2), value))
