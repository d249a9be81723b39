# ============================================================================
# signoff_summary.py : verdict, failing items and key figures of a run
# ============================================================================

import json
import re
import sys
from collections import Counter

report_path = sys.argv[1]
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    sys.exit(f"cannot read {report_path}: {error}")

# A figure is a plain number, or an object that holds it under "value".
figures = {name: (entry["value"] if isinstance(entry, dict) else entry)
           for name, entry in report.get("figures", {}).items()}
checks = report.get("checks", {})
if not checks:
    sys.exit(f"{report_path} holds no checks")

print(f"Verdict: {report['verdict']}")
if report.get("not_run"):
    print(f"Not run: {', '.join(report['not_run'])}")

# Checks and their failing items
print()
print(f"{'check':<14} {'status':<8} {'failing':>7}  {'seconds':>7}")
for name, check in checks.items():
    items = check.get("items", [])
    failing = [item for item in items if item["status"] not in ("pass", "na")]
    seconds = check.get("seconds", 0.0) or 0.0
    print(f"{name:<14} {check['status']:<8} {len(failing):>7}  {seconds:>7.0f}")

print()
print("Failing items by check and kind")
for name, check in checks.items():
    failing = [item for item in check.get("items", []) if item["status"] not in ("pass", "na")]
    if not failing:
        continue
    kinds = Counter(re.split(r"[/:]", item["name"])[0] for item in failing)
    listed = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"  {name}: {listed}")
    for item in failing[:5]:
        print(f"    {item['name']}: {item.get('text', '')[:160]}")

# Figures
print()
print("Figures")
for name in sorted(figures):
    if re.search(r"slack|skew|latency|slew|drop|util|area|cells|violations|power|wire_length_um|period|vias", name):
        value = figures[name]
        print(f"  {name:<40} {value}")
