"""Design file of the patched copy."""
import json
import sys

if len(sys.argv) < 5:
    sys.exit("usage: eco_design.py DESIGN.json SOURCE OUTPUT.json TESTS.txt...")
release, source, output = sys.argv[1:4]
design = json.load(open(release))

# Point RTL, bench and model at the patched copy
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source}/{design['model']}"

# Add the ECOs' runs after the release's
for tests in sys.argv[4:]:
    runs = [line.strip() for line in open(tests) if line.strip() and not line.startswith("#")]
    for run in runs:
        if not run.startswith("+test="):
            sys.exit(f"eco_design.py: not a run in {tests}: {run}")
    design["bench"]["plusargs"] += runs

json.dump(design, open(output, "w"), indent=2)
print(f"Wrote {output}: {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} runs")
