"""ECO points from eqcheck's report on the released netlist against the resynthesized one: the registers that only
the new netlist has, and the data inputs found to differ. Anything else in the report that leaves a point
undecided stops the stage."""
import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
if report.get("exit_code") not in (0, 1) or diagnosis.get("undecided") or diagnosis.get("open"):
    sys.exit(f"eco points: the comparison did not decide every point (exit {report.get('exit_code')}, "
             f"undecided {diagnosis.get('undecided')}, open {len(diagnosis.get('open', []))})")
if diagnosis.get("failing_found", 0) != len(diagnosis.get("failing", [])):
    sys.exit("eco points: the report lists only part of the failing points")

print("# registers of the new netlist alone, and data inputs that differ; written by tools/eco_points.py")
for item in diagnosis.get("unmatched", []):
    if item.get("design") != "candidate" or item.get("cause") != "no partner":
        sys.exit(f"eco points: a register of the released netlist has no partner: {json.dumps(item)}")
    print(f"new {item['register']}")
pins = {"data": "D", "enable": "GATE"}
for point in diagnosis.get("failing", []):
    name, _, kind = point["candidate"].rpartition(":")
    if kind not in pins or point["golden"] != point["candidate"]:
        sys.exit(f"eco points: unread failing point {point['golden']} / {point['candidate']}")
    print(f"changed {name} {pins[kind]}")
