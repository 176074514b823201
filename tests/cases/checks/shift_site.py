"""Site list with one register's site moved 10 um east"""

import csv
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, newline="") as sites_file:
    lines = [line for line in sites_file if not line.startswith("#")]
reader = csv.DictReader(lines)
rows = list(reader)
if not rows:
    sys.exit("%s lists no site" % source)

# Move the first site along x
column = next(name for name in reader.fieldnames if name.strip().lower() in ("x_um", "site_x_um", "x", "x_dbu"))
scale = 1000.0 if column.strip().lower() == "x_dbu" else 1.0
rows[0][column] = "%.3f" % (float(rows[0][column]) + 10.0 * scale)
with open(target, "w", newline="") as out:
    writer = csv.DictWriter(out, fieldnames=reader.fieldnames)
    writer.writeheader()
    writer.writerows(rows)
print("moved the site of %s by 10 um" % next(iter(rows[0].values())))
