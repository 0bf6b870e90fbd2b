#!/usr/bin/env python3
"""Break the top's sign-off power into the SRAMs, the tiles, the clock tree, the registers and the rest of the
top's logic, each as internal, switching and leakage power, from the sign-off folders of both levels.

The sign-off run writes each leaf instance's power (power/instances.tsv); a tile instance has no Liberty power
and counts with its own run's figure, which the run names in a note, so the tiles' split is the tile run's own
split scaled to that figure. Whatever the total holds beyond the instances and the tiles is power.macro_mw.
"""
import argparse
import json
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clk_)|_clock_trim")


def fail(text):
    sys.exit(f"power breakdown: FAIL, {text}")


def load_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        fail(f"{path} has no power check")
    return report, power


def figure(power, name):
    try:
        return power["figures"][name]["value"]
    except KeyError:
        fail(f"the power check has no figure {name}")


def kind(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "lfx_tile":
        return "tiles"
    if "ICG" in cell or CLOCK_NAME.search(instance):
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    return "rest of the top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, type=Path, help="the top's sign-off folder")
    parser.add_argument("--tile", required=True, type=Path, help="the tile's sign-off folder")
    args = parser.parse_args()

    report, power = load_report(args.top)
    table = args.top / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"no instance table {table}")

    rows = {k: [0.0, 0.0, 0.0, 0] for k in ("SRAMs", "tiles", "clock tree", "registers", "rest of the top")}
    with table.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {table}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table} line {number} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage = (float(x) * 1e3 for x in fields[2:5])
            except ValueError:
                fail(f"{table} line {number} is not numeric")
            row = rows[kind(instance, cell)]
            row[0] += internal
            row[1] += switching
            row[2] += leakage
            row[3] += 1

    # each tile counts with its own run's power, which the note names; none is counted without that run
    tiles = rows["tiles"][3]
    own = None
    for note in power.get("notes", []):
        match = re.search(r"each lfx_tile counts with the ([0-9.]+) mW of its own run", note)
        if match:
            own = float(match.group(1))
    if own is not None:
        _, tile_power = load_report(args.tile)
        parts = [figure(tile_power, f"{p}_power_mw") for p in ("internal", "switching", "leakage")]
        scale = own / sum(parts)
        rows["tiles"][:3] = [tiles * p * scale for p in parts]

    total = figure(power, "power_mw")
    counted = sum(sum(r[:3]) for r in rows.values())
    added = total - counted

    annotated = next((i["text"] for i in power.get("items", []) if i["name"] == "annotated"), None)
    if annotated is None:
        fail("the power check has no annotated item")
    left = args.top / "power" / "unannotated.txt"
    if not left.is_file():
        fail(f"no list of unannotated pins {left}")
    unannotated = sum(1 for _ in left.open())

    print(f"power of {report.get('name', 'the top')} on the sign-off run in {args.top}, total {total:.2f} mW")
    print(f"tiles: {'each at ' + format(own, '.2f') + ' mW, its own run' if own is not None else 'no run of their own, so no power (Liberty has none)'}")
    print(f"activity from the workload: {annotated}; pins left at a default: {unannotated}")
    print()
    print(f"{'part':<17}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}  mW")
    for name, (internal, switching, leakage, count) in rows.items():
        print(f"{name:<17}{count:>8}{internal:>10.2f}{switching:>11.2f}{leakage:>9.2f}{internal + switching + leakage:>9.2f}")
    print(f"{'power.macro_mw':<17}{'':>8}{'':>10}{'':>11}{'':>9}{added:>9.2f}")
    print(f"{'total':<17}{'':>8}{'':>10}{'':>11}{'':>9}{total:>9.2f}")
    if added < -0.01:
        fail(f"the parts add to {counted:.2f} mW, more than the total")


if __name__ == "__main__":
    main()
