# ============================================================================
# summary.py : key lines of a placement run as text
# ============================================================================

import os
import sys

report_dir = sys.argv[1]


def read(name):
    path = os.path.join(report_dir, name)
    if not os.path.exists(path):
        sys.exit(f"missing report {path}")
    return open(path).read().strip()


stages, details = read("3_place_stages.rpt").split("\n\n", 1)
worst = [line for line in details.splitlines() if line.startswith("====") or "levels" in line]

sections = [
    ("Synthesis", read("synth_cells.txt")),
    ("Placed area", read("3_place_area.rpt")),
    ("Placed cells", read("3_place_cells.rpt")),
    ("Setup slack at the slow corner, global placement", read("3_1_global_place_slack.rpt")),
    ("Setup slack at the slow corner, after repair", read("3_place_slack.rpt")),
    ("Worst slack by clock and stage", stages),
    ("Worst paths of each clock and stage", "\n".join(worst)),
]
for title, text in sections:
    print(title)
    print("-" * len(title))
    print(text)
    print()
