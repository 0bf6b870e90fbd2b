#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(
    description="Print the top's synthesized standard cells, flops, clock gates and cell area by unit "
                "as a reStructuredText table.")
parser.add_argument("netlist", help="flat synthesized netlist of lfx_top")
parser.add_argument("--lef-dir", help="the kit's LEF folder (default: $FLOW_HOME/platforms/asap7/lef)")
args = parser.parse_args()

# cell sizes from the kit's LEF
lef_dir = args.lef_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
areas = {}
for vt in ("L", "SL", "R"):
    found = glob.glob(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_*.lef"))
    if len(found) != 1:
        sys.exit(f"FAIL expected one {vt} cell LEF in {lef_dir}, found {len(found)}")
    macro = None
    for line in open(found[0]):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            areas[macro] = float(words[1]) * float(words[3])
            macro = None
    if not any(name.endswith(f"_ASAP7_75t_{vt}") for name in areas):
        sys.exit(f"FAIL no cell size read from {found[0]}")

flop = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
clock_gate = re.compile(r"^ICG")
latch = re.compile(r"^(DHL|DLL)")

# cells by unit
cell = re.compile(r"^\s+(\w+)\s+(\\?\S+)\s*\($")
cells = defaultdict(int)
flops = defaultdict(int)
gates = defaultdict(int)
area = defaultdict(float)
macros = 0
for line in open(args.netlist):
    match = cell.match(line)
    if not match:
        continue
    master, name = match.groups()
    if master in ("lfx_tile", "fakeram_256x128"):
        macros += 1
        continue
    if master not in areas:
        sys.exit(f"FAIL unknown master {master} for {name}")
    if latch.match(master):
        sys.exit(f"FAIL latch {master} for {name}, which the table has no column for")
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        unit = "top level (bus registers and glue)"
    elif parts[0] in ("u_crossbar", "u_distributor") and len(parts) > 2:
        unit = re.sub(r"\[\d+\]", "[*]", parts[0] + "." + parts[1])
    else:
        unit = re.sub(r"_\d+$", "_*", parts[0])
    cells[unit] += 1
    area[unit] += areas[master]
    if flop.match(master):
        flops[unit] += 1
    elif clock_gate.match(master):
        gates[unit] += 1

if macros != 16:
    sys.exit(f"FAIL expected 8 tiles and 8 SRAMs, found {macros} macros")
if not cells:
    sys.exit("FAIL no standard cells found")

# table
total_area = sum(area.values())
print(".. list-table::")
print("   :header-rows: 1")
print()
for heading in ("Unit", "Cells", "Flops", "Clock gates", "Area (um2)", "Share of area"):
    print(f"   {'*' if heading == 'Unit' else ' '} - {heading}")
for unit in sorted(cells, key=lambda unit: -area[unit]):
    print(f"   * - ``{unit}``" if not unit.startswith("top") else f"   * - {unit}")
    print(f"     - {cells[unit]:,}")
    print(f"     - {flops[unit]:,}")
    print(f"     - {gates[unit]:,}")
    print(f"     - {area[unit]:,.1f}")
    print(f"     - {100.0 * area[unit] / total_area:.1f}%")
print("   * - Total")
print(f"     - {sum(cells.values()):,}")
print(f"     - {sum(flops.values()):,}")
print(f"     - {sum(gates.values()):,}")
print(f"     - {total_area:,.1f}")
print("     - 100%")
