"""Netlist with one scan input tied low"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist_file:
    text = netlist_file.read()

# Tie the scan input of the first scan flop
flop = re.search(r"\bsg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.DOTALL)
if flop is None:
    sys.exit("%s has no scan flop" % source)
pins = flop.group(2)
scan_input = re.search(r"\.SCD\s*\(\s*([^)]*?)\s*\)", pins)
if scan_input is None:
    sys.exit("%s has no SCD connection" % flop.group(1))
start = flop.start(2) + scan_input.start()
end = flop.start(2) + scan_input.end()
text = text[:start] + ".SCD(1'b0)" + text[end:]
with open(target, "w") as out:
    out.write(text)
print("tied the scan input of %s low (was %s)" % (flop.group(1), scan_input.group(1)))
