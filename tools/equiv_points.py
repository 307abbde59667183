import json
import sys


def name(point):
    return point if isinstance(point, str) else json.dumps(point)


report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}

print(f"verdict {report.get('verdict')} (exit {report.get('exit_code')})")
if report.get("why"):
    print(f"why {report['why']}")

for reason in report.get("reasons", []):
    print(f"reason {reason.get('code')}: {reason.get('detail')}")
    for item in reason.get("objects", []):
        print(f"  {name(item)}")

for suspect in diagnosis.get("suspects", []):
    print(f"suspect {suspect['cell']} ({suspect['type']}) net {suspect['net']}: "
          f"should be {suspect['should_be']}")

for difference in report.get("comparison", {}).get("differences", []):
    print(f"output {difference['golden']} / {difference['candidate']} after {difference['frames']} frames")

failing = diagnosis.get("failing", [])
if diagnosis:
    print(f"failing points {diagnosis.get('failing_found', len(failing))}, listed {len(failing)}, "
          f"undecided {diagnosis.get('undecided', 0)}")
for point in failing:
    print(f"failing {point['golden']} / {point['candidate']} values {point.get('values', [])}")

for point in diagnosis.get("open", []):
    print(f"open {name(point)}")

for point in diagnosis.get("unmatched", []):
    print(f"unmatched {name(point)}")
