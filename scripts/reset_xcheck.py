#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from scan_shift_sim import write_cell_models

CASES = ("both", "main", "fabric", "traffic")


def main():
    parser = argparse.ArgumentParser(description="four-state reset run of lfx_top")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files of lfx_top")
    parser.add_argument("--netlist", action="append", default=[], help="netlists in place of the RTL")
    parser.add_argument("--model", action="append", default=[], help="a macro's simulation model")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--case", action="append", choices=CASES, help="default: every case")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each case")
    arguments = parser.parse_args()

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        sys.exit("reset check: FAIL, no simulator command in SIM_RUN")
    if not arguments.rtl and not arguments.netlist:
        sys.exit("reset check: FAIL, neither RTL nor a netlist was given")
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    sources = [*arguments.model, *arguments.rtl, *arguments.netlist]
    if missing := [path for path in sources if not Path(path).is_file()]:
        sys.exit(f"reset check: FAIL, missing {', '.join(missing)}")
    # the RTL's clock gate wrapper holds a kit cell, so the cell models go in either way
    files = [str(write_cell_models(folder)), *(str(Path(path).resolve()) for path in sources)]
    files.append(str((Path(__file__).parent / "reset_xcheck.sv").resolve()))

    results = {}
    for case in arguments.case or CASES:
        listing = folder / f"{case}.f"
        listing.write_text("".join(f"{path}\n" for path in files) + f"+case={case}\n")
        log = folder / f"{case}.log"
        try:
            with open(log, "w") as stream:
                run = subprocess.run([*simulator.split(), str(listing), "reset_xcheck_tb"],
                                     stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            code = run.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        lines = log.read_text().splitlines()
        summary = next((line for line in lines if line.startswith(f"XCHECK {case}:")), "no summary")
        passed = code == 0 and f"XCHECK PASS {case}" in lines
        results[case] = passed
        print(f"{case:<8} {'pass' if passed else 'FAIL'}  exit {code}, {summary.partition(': ')[2] or summary}")
        if not passed:
            for line in [line for line in lines if line.startswith("ERROR") or "error:" in line][:3]:
                print(f"         {line.strip()}")

    if all(results.values()):
        print(f"reset check: PASS, {len(results)} cases")
    else:
        print(f"reset check: FAIL, {', '.join(case for case, passed in results.items() if not passed)}; logs in {folder}")
        sys.exit(1)


if __name__ == "__main__":
    main()
