import json
import sys

report = json.load(open(sys.argv[1]))
if report.get("verdict") != "NOT-EQUIVALENT":
    sys.exit(f"the comparison says {report.get('verdict')}, so no register changed")
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
if diagnosis.get("undecided", 1) != 0:
    sys.exit(f"{diagnosis.get('undecided')} compare points are undecided")
if not failing or diagnosis.get("failing_found") != len(failing):
    sys.exit(f"the report lists {len(failing)} of {diagnosis.get('failing_found')} differing points")

names = []
for point in failing:
    name, _, pin = point["candidate"].rpartition(":")
    if pin != "data" or not name:
        sys.exit(f"differing point {point['candidate']} is not a register's data")
    names.append(name)
print("\n".join(sorted(set(names))))
