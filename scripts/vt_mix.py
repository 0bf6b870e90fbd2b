#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = (("fill", re.compile(r"^FILLER")), ("tap", re.compile(r"^TAPCELL")), ("decap", re.compile(r"^DECAP")))


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M)
    if len(masters) != int(section[1]):
        raise ValueError(f"COMPONENTS states {section[1]} and holds {len(masters)}")
    return masters


def masters_of_verilog(text, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = dict(re.findall(r"\bmodule\s+\\?(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S))
    if top not in modules:
        raise ValueError(f"no module {top}")
    masters = []
    for statement in modules[top].split(";"):
        match = re.match(r"\s*\\?([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", statement, re.S)
        if match and match[1] not in ("input", "output", "inout", "wire", "assign", "reg"):
            masters.append(match[1])
    return masters


def count(path, top):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    if re.search(r"^DESIGN\s", text, re.M):
        return masters_of_def(text)
    return masters_of_verilog(text, top)


def main():
    parser = argparse.ArgumentParser(description="cells of each level by threshold flavour")
    parser.add_argument("level", nargs="+", help="NAME=FILE, a netlist or DEF of the level NAME")
    parser.add_argument("--max-slvt", type=float, default=0.32, help="largest SLVT share of the logic cells")
    arguments = parser.parse_args()

    failures = []
    for item in arguments.level:
        name, _, file = item.partition("=")
        path = Path(file)
        if not file or not path.is_file():
            failures.append(f"{name}: no file {file or '(none given)'}")
            continue
        try:
            masters = count(path, name)
        except ValueError as error:
            failures.append(f"{name}: {path}: {error}")
            continue

        flavours, physical, others = Counter(), Counter(), Counter()
        for master in masters:
            match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
            if not match:
                others[master] += 1
                continue
            kind = next((kind for kind, pattern in PHYSICAL if pattern.match(match[1])), None)
            if kind:
                physical[kind] += 1
            else:
                flavours[match[2]] += 1
        logic = sum(flavours.values())
        print(f"{name} ({path})")
        if not logic:
            failures.append(f"{name}: no logic cell found")
            continue
        for flavour, title in FLAVOURS.items():
            print(f"  {title:<5} {flavours[flavour]:>8} {100 * flavours[flavour] / logic:6.1f}%")
        print(f"  logic {logic:>8}")
        print("  not counted: " + ", ".join(f"{physical[kind]} {kind}" for kind, _ in PHYSICAL)
              + "".join(f", {number} {master}" for master, number in sorted(others.items())))
        share = flavours["SL"] / logic
        if share > arguments.max_slvt:
            failures.append(f"{name}: SLVT is {100 * share:.1f}% of {logic} logic cells, over {100 * arguments.max_slvt:.0f}%")
        else:
            print(f"  SLVT {100 * share:.1f}% (at most {100 * arguments.max_slvt:.0f}%)")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("vt mix: FAIL")
        sys.exit(1)
    print("vt mix: PASS")


if __name__ == "__main__":
    main()
