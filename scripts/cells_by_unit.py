#!/usr/bin/env python3
"""Print the top's synthesized cells by unit as a reStructuredText table.

usage: cells_by_unit.py NETLIST

Counts the standard cells of the flat synthesized netlist by the first level of
their hierarchical instance names (the second level inside the crossbar and the
distributor). Tiles and SRAMs are hard macros and are left out.
"""
import re
import sys
from collections import Counter

if len(sys.argv) != 2:
    sys.exit("usage: cells_by_unit.py NETLIST")

cell = re.compile(r"^\s+(\w+)\s+(\\?\S+)\s*\($")
units = Counter()
macros = 0
for line in open(sys.argv[1]):
    match = cell.match(line)
    if not match:
        continue
    master, name = match.groups()
    if master in ("lfx_tile", "fakeram_256x128"):
        macros += 1
        continue
    if not re.search(r"_ASAP7_75t_[A-Z]+$", master):
        sys.exit(f"unknown master {master} for {name}")
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        unit = "top level (bus registers and glue)"
    elif parts[0] in ("u_crossbar", "u_distributor") and len(parts) > 2:
        unit = re.sub(r"\[\d+\]", "[*]", parts[0] + "." + parts[1])
    else:
        unit = re.sub(r"_\d+$", "_*", parts[0])
    units[unit] += 1

if macros != 16:
    sys.exit(f"expected 8 tiles and 8 SRAMs, found {macros} macros")
if not units:
    sys.exit("no standard cells found")

total = sum(units.values())
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - Unit")
print("     - Cells")
print("     - Share")
for unit, cells in sorted(units.items(), key=lambda item: -item[1]):
    print(f"   * - ``{unit}``" if not unit.startswith("top") else f"   * - {unit}")
    print(f"     - {cells:,}")
    print(f"     - {100.0 * cells / total:.1f}%")
print("   * - Total")
print(f"     - {total:,}")
print("     - 100%")
