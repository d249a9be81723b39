# ============================================================================
# cell_count.py : cell count summary from the Yosys statistics
# ============================================================================

import re
import sys

text = open(sys.argv[1]).read()
top = text[text.rfind("=== rtm ==="):]

counts = {}
for number, name in re.findall(r"^\s+(\d+)\s+[\d.E+-]*\s*(\S+_ASAP7_75t_\w+|fake\w+)\s*$", top, re.M):
    counts[name] = counts.get(name, 0) + int(number)

macros = sum(n for name, n in counts.items() if name.startswith("fake"))
cells = sum(n for name, n in counts.items() if not name.startswith("fake"))
flops = sum(n for name, n in counts.items() if name.startswith(("DFF", "SDF")))
gates = sum(n for name, n in counts.items() if name.startswith("ICG"))
slvt = sum(n for name, n in counts.items() if name.endswith("_SL"))
area = re.search(r"Chip area for (?:top )?module '\\?rtm':\s*([\d.]+)", text)

print(f"cells            {cells}")
print(f"flops            {flops}")
print(f"clock_gates      {gates}")
print(f"macros           {macros}")
print(f"slvt_pct         {100.0 * slvt / max(cells, 1):.1f}")
print(f"area_um2         {area.group(1) if area else 'unknown'}")
if cells == 0:
    sys.exit("no cells found in the statistics")
