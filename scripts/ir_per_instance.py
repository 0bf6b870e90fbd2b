#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import gzip
import json
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Missing(Exception):
    pass


def supply_volts(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
                if match:
                    return float(match[1])
    except OSError as error:
        raise Missing(f"{path}: {error}")
    raise Missing(f"{path} states no nom_voltage")


def tile_drops(path, rails):
    """The tile's own worst drop on each rail, in percent of the supply, from its sign-off report."""
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        raise Missing(f"{path} holds no ir items")
    drops = {}
    for rail in rails:
        item = next((item for item in items if item.get("name") == f"drop/{rail}"), None)
        if item is None:
            raise Missing(f"{path} has no item drop/{rail}")
        match = re.match(r"\s*([-\d.eE+]+) %", item.get("text", ""))
        if not match:
            raise Missing(f"{path}: drop/{rail} gives no figure ({item.get('status')}: {item.get('text')})")
        drops[rail] = float(match[1])
    return drops


def top_drops(path, rail, volts, pattern):
    """The worst drop in volts at the supply pins of each instance that matches pattern."""
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = [field.strip() for field in next(reader, [])]
            if header != HEADER:
                raise Missing(f"{path} begins with {header}, not {HEADER}")
            worst = {}
            for number, row in enumerate(reader, start=2):
                if len(row) != len(HEADER):
                    raise Missing(f"{path}:{number} holds {len(row)} fields")
                instance = row[0].replace("\\", "").strip()
                if not fnmatch.fnmatchcase(instance, pattern):
                    continue
                try:
                    voltage = float(row[5])
                except ValueError:
                    raise Missing(f"{path}:{number} has no voltage ({row[5]!r})")
                drop = volts - voltage if rail_is_power(rail) else voltage
                worst[instance] = max(worst.get(instance, drop), drop)
    except OSError as error:
        raise Missing(f"{path}: {error}")
    return worst


def rail_is_power(rail):
    return not re.search(r"VSS|GND", rail, re.I)


def main():
    parser = argparse.ArgumentParser(description="static IR drop of each hardened instance, the top's and its own added")
    parser.add_argument("--top-ir", required=True, help="folder of the top's RAIL.voltage.csv files")
    parser.add_argument("--tile-report", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for the supply")
    parser.add_argument("--instances", default="u_tile_*", help="instance names")
    parser.add_argument("--count", type=int, default=8, help="instances that must be found")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=2.4, help="percent of the supply at peak power")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the second limit")
    parser.add_argument("--scaled-limit", type=float, default=3.0, help="percent at scale times peak power")
    arguments = parser.parse_args()

    try:
        volts = supply_volts(Path(arguments.liberty))
        own = tile_drops(Path(arguments.tile_report), arguments.rails)
        top = {rail: top_drops(Path(arguments.top_ir) / f"{rail}.voltage.csv", rail, volts, arguments.instances)
               for rail in arguments.rails}
    except Missing as error:
        print(f"FAIL {error}")
        print("ir per instance: FAIL, an input is missing or unreadable")
        sys.exit(1)

    failures = []
    names = sorted(set().union(*(set(drops) for drops in top.values())), key=lambda name: [
        int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for rail in arguments.rails:
        if lacking := [name for name in names if name not in top[rail]]:
            failures.append(f"{rail}: no voltage at the pins of {', '.join(lacking)}")
    if len(names) != arguments.count:
        failures.append(f"{len(names)} instances match {arguments.instances}, not {arguments.count}")

    print(f"supply {volts:g} V; the tile's own worst drop: "
          + ", ".join(f"{rail} {own[rail]:.3f}%" for rail in arguments.rails))
    print(f"{'instance':<10} {'rail':<4} {'top mV':>7} {'top %':>6} {'tile %':>6} {'sum %':>6} "
          f"{'x' + format(arguments.scale, 'g') + ' %':>7}  verdict")
    worst = 0.0
    for name in names:
        for rail in arguments.rails:
            if name not in top[rail]:
                continue
            drop = top[rail][name]
            share = 100 * drop / volts
            total = share + own[rail]
            scaled = arguments.scale * total
            worst = max(worst, total)
            held = total <= arguments.limit and scaled <= arguments.scaled_limit
            print(f"{name:<10} {rail:<4} {1e3 * drop:7.2f} {share:6.3f} {own[rail]:6.3f} {total:6.3f} {scaled:7.3f}  "
                  f"{'pass' if held else 'FAIL'}")
            if not held:
                failures.append(f"{name} {rail}: {total:.3f}% at peak, {scaled:.3f}% at {arguments.scale:g} times")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("ir per instance: FAIL")
        sys.exit(1)
    print(f"ir per instance: PASS, worst {worst:.3f}% (at most {arguments.limit:g}% at peak, "
          f"{arguments.scaled_limit:g}% at {arguments.scale:g} times)")


if __name__ == "__main__":
    main()
