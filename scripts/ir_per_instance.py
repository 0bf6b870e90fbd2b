#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import gzip
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ESTIMATE = "*"


class Missing(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Missing(f"{path}: {error}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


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


def report_check(path, check):
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Missing(f"{path}: {error}")
    found = report.get("checks", {}).get(check)
    if not found or not found.get("items"):
        raise Missing(f"{path} holds no {check} items")
    return found


def own_drops(path, rails):
    """The tile's own worst drop on each rail, in percent of the supply, from its sign-off report."""
    items = report_check(path, "ir")["items"]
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


def total_power(path):
    """The level's power in mW, with the workload and corner that gave it."""
    item = next((item for item in report_check(path, "power")["items"] if item.get("name") == "total"), None)
    text = item.get("text", "") if item else ""
    match = re.match(r"\s*([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", text)
    if not match:
        raise Missing(f"{path}: power/total gives no figure ({text!r})")
    return float(match[1]), match[2], match[4]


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


def group_power(path, names, buffer_name, ram_pattern):
    """Power in mW of each instance's line buffer, its SRAM apart, from the top's table of cells."""
    groups = {name: {"buffer": 0.0, "ram": 0.0, "rams": 0} for name in names}
    prefixes = {buffer_name(name) + ".": name for name in names}
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream, delimiter="\t")
            header = next(reader, [])
            if header[:1] != ["instance"] or "total_w" not in header:
                raise Missing(f"{path} begins with {header}, not instance ... total_w")
            column = header.index("total_w")
            for number, row in enumerate(reader, start=2):
                prefix = row[0].split(".", 1)[0] + "."
                if prefix not in prefixes:
                    continue
                try:
                    watts = float(row[column])
                except (IndexError, ValueError):
                    raise Missing(f"{path}:{number} has no power")
                group = groups[prefixes[prefix]]
                if fnmatch.fnmatchcase(row[0], ram_pattern):
                    group["ram"] += 1e3 * watts
                    group["rams"] += 1
                else:
                    group["buffer"] += 1e3 * watts
    except OSError as error:
        raise Missing(f"{path}: {error}")
    for name, group in groups.items():
        if group["rams"] != 1:
            raise Missing(f"{path} holds {group['rams']} SRAMs in {buffer_name(name)}, not 1")
    return groups


def line_duty(path, names, port):
    """The share of cycles in which each instance's port is high in the workload, from the activity file."""
    text = read_text(path)
    duty = {}
    for name in names:
        match = re.search(r'activity\(' + re.escape(f"{name}.{port}") + r'\)"\s+\{\s*(\S+)\s+(\S+)\s*\}', text)
        if not match:
            raise Missing(f"{path} gives no activity for {name}.{port}")
        duty[name] = float(match[2])
    return duty


def measured_instance(path):
    """The instance whose activity gave the tile's own power."""
    places = re.findall(r"SIGNOFF place \S*?\.(u_\w+)\.signoff_place", read_text(path))
    if not places:
        raise Missing(f"{path} names no placed instance")
    return places[-1]


def def_head(path, stop):
    """Lines of a DEF up to the first that starts with stop."""
    lines = []
    try:
        with open(path) as stream:
            for line in stream:
                if line.lstrip().startswith(stop):
                    return lines
                lines.append(line)
    except OSError as error:
        raise Missing(f"{path}: {error}")
    raise Missing(f"{path} has no {stop} section")


def def_units(lines, path):
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match[1])
    raise Missing(f"{path} states no UNITS")


def tile_size(path):
    lines = def_head(path, "COMPONENTS")
    units = def_units(lines, path)
    for line in lines:
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            return x1 - x0, y1 - y0
    raise Missing(f"{path} states no DIEAREA")


def footprints(path, names, size):
    """Each instance's box in the block, in um."""
    lines = def_head(path, "NETS")
    units = def_units(lines, path)
    boxes = {}
    for line in lines:
        match = re.match(r"\s*- (\S+) \S+ \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match and match[1] in names:
            x, y = int(match[2]) / units, int(match[3]) / units
            width, height = size if match[4] in ("N", "S", "FN", "FS") else size[::-1]
            boxes[match[1]] = (x, y, x + width, y + height)
    if lacking := [name for name in names if name not in boxes]:
        raise Missing(f"{path} places no {', '.join(lacking)}")
    return boxes


def bump_centres(path, spread):
    """The centre of each bump landing, from the feed points of its rail, by rail."""
    text = read_text(path)
    bumps = {}
    for rail, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", text, re.S):
        points = [(float(x), float(y)) for x, y in re.findall(r'\[\s*"\w+"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]', body)]
        if not points:
            raise Missing(f"{path}: sources.{rail} holds no point")
        groups = []
        for point in points:
            group = next((group for group in groups
                          if any(math.dist(point, other) <= spread for other in group)), None)
            if group is None:
                groups.append([point])
            else:
                group.append(point)
        bumps[rail] = sorted((sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
                             for group in groups)
    if not bumps:
        raise Missing(f"{path} holds no sources")
    return bumps


def main():
    parser = argparse.ArgumentParser(description="power and static IR drop of each hardened instance at the top")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--tile", required=True, help="the tile's sign-off folder")
    parser.add_argument("--bumps", required=True, help="the bump feed points of the top's grid (TOML)")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for the supply")
    parser.add_argument("--instances", default="u_tile_[0-7]",
                        help="instance names, which the clock tree's trim buffers (u_tile_N_clock_trim...) do not match")
    parser.add_argument("--count", type=int, default=8, help="instances that must be found")
    parser.add_argument("--buffer", default="u_lbuf_{index}", help="the line buffer of instance u_tile_{index}")
    parser.add_argument("--ram", default="*.u_ram.u_sram", help="the SRAM inside a line buffer")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=2.4, help="percent of the supply at peak power")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the second limit")
    parser.add_argument("--scaled-limit", type=float, default=3.0, help="percent at scale times peak power")
    parser.add_argument("--spread", type=float, default=20.0, help="um between feed points of one bump, at most")
    arguments = parser.parse_args()
    top = Path(arguments.top)
    tile = Path(arguments.tile)

    def buffer_name(name):
        return arguments.buffer.format(index=re.search(r"(\d+)$", name)[1])

    try:
        volts = supply_volts(Path(arguments.liberty))
        own = own_drops(tile / "report.json", arguments.rails)
        tile_mw, tile_run, tile_corner = total_power(tile / "report.json")
        top_mw, top_run, top_corner = total_power(top / "report.json")
        drops = {rail: top_drops(top / "ir" / f"{rail}.voltage.csv", rail, volts, arguments.instances)
                 for rail in arguments.rails}
        names = sorted(set().union(*(set(found) for found in drops.values())), key=natural)
        if len(names) != arguments.count:
            raise Missing(f"{len(names)} instances match {arguments.instances} in the top's voltages, "
                          f"not {arguments.count}")
        for rail in arguments.rails:
            if lacking := [name for name in names if name not in drops[rail]]:
                raise Missing(f"{rail}: no voltage at the pins of {', '.join(lacking)}")
        groups = group_power(top / "power" / "instances.tsv", names, buffer_name, arguments.ram)
        duty = line_duty(top / "activity" / "activity.tcl", names, "line_valid")
        source = measured_instance(tile / "activity" / "run.log")
        if source not in names:
            raise Missing(f"the tile's power comes from {source}, which is not among the instances")
        boxes = footprints(top / "layout" / "final.def", names, tile_size(tile / "layout" / "final.def"))
        bumps = bump_centres(Path(arguments.bumps), arguments.spread)
    except Missing as error:
        print(f"FAIL {error}")
        print("power and ir per instance: FAIL, an input is missing or unreadable")
        sys.exit(1)

    if tile_run != top_run or tile_corner != top_corner:
        print(f"FAIL the tile's power comes from {tile_run} at {tile_corner}, the top's from {top_run} at {top_corner}")
        print("power and ir per instance: FAIL")
        sys.exit(1)

    # power
    print(f"power at {top_corner} on the run {top_run}: top {top_mw:.1f} mW{ESTIMATE} in all, "
          f"each tile at its own run's {tile_mw:.3f} mW, from the activity of {source}")
    print(f"{'instance':<10} {'tile mW':>8} {'buffer mW':>10} {'SRAM mW':>8} {'sum mW':>8} {'line_valid':>10}")
    for name in names:
        group = groups[name]
        total = tile_mw + group["buffer"] + group["ram"]
        print(f"{name:<10} {tile_mw:8.3f} {group['buffer']:10.3f} {group['ram']:7.3f}{ESTIMATE} "
              f"{total:7.3f}{ESTIMATE} {duty[name]:10.3f}")
    spread = max(abs(duty[name] / duty[source] - 1) for name in names)
    print(f"buffer: the instance's line buffer ({arguments.buffer.format(index='N')}) without its SRAM; "
          f"line_valid: the share of cycles with a word, within {100 * spread:.1f}% of {source}'s on every instance")

    # bumps
    print()
    print("bumps over each instance, centres in um from the block's origin")
    for name in names:
        x0, y0, x1, y1 = boxes[name]
        print(f"{name:<10} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
        for rail in arguments.rails:
            over = [(x, y) for x, y in bumps.get(rail, []) if x0 <= x <= x1 and y0 <= y <= y1]
            print(f"    {rail:<4} {len(over)}: " + " ".join(f"({x:g}, {y:g})" for x, y in over))

    # drop
    print()
    print(f"supply {volts:g} V; the tile's own worst drop: "
          + ", ".join(f"{rail} {own[rail]:.3f}%" for rail in arguments.rails))
    print(f"{'instance':<10} {'rail':<4} {'top mV':>7} {'top %':>7} {'tile %':>6} {'peak %':>7} "
          f"{'x' + format(arguments.scale, 'g') + ' %':>7}  verdict")
    failures = []
    worst = 0.0
    for name in names:
        for rail in arguments.rails:
            drop = drops[rail][name]
            share = 100 * drop / volts
            total = share + own[rail]
            scaled = arguments.scale * total
            worst = max(worst, total)
            held = total <= arguments.limit and scaled <= arguments.scaled_limit
            print(f"{name:<10} {rail:<4} {1e3 * drop:7.2f} {share:6.3f}{ESTIMATE} {own[rail]:6.3f} "
                  f"{total:6.3f}{ESTIMATE} {scaled:6.3f}{ESTIMATE}  {'pass' if held else 'FAIL'}")
            if not held:
                failures.append(f"{name} {rail}: {total:.3f}% at peak, {scaled:.3f}% at {arguments.scale:g} times")
    print(f"{ESTIMATE} an estimate: it rests on the SRAM's 3 mW and its typical-only model")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("power and ir per instance: FAIL")
        sys.exit(1)
    print(f"power and ir per instance: PASS, worst {worst:.3f}% (at most {arguments.limit:g}% at peak, "
          f"{arguments.scaled_limit:g}% at {arguments.scale:g} times)")


if __name__ == "__main__":
    main()
