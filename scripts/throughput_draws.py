#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
from params import NFA_STATES

# the cases that each run of the testbench reads, the first of them the one whose figure is measured
RUNS = {
    "tputmix": ["tputmix"],
    "starve": ["tputlongshort", "starve", "shortburst"],
}

# The committed draw and seeds 1 to 32. tputmix leaves out seed 15, whose tail falls short of the case's 36 KB;
# the line lengths of the starve run's cases are fixed, so every seed gives a case.
DRAWS = {
    "tputmix": [gen_cases.SEED] + [seed for seed in range(1, 33) if seed != 15],
    "starve": [gen_cases.SEED] + list(range(1, 33)),
}
FIGURE = re.compile(r"^FIGURE throughput_bytes_per_cycle ([0-9.]+)$", re.MULTILINE)
CLOCK_GATE_CELL = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
"""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def build_bench(folder):
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    models = [macro["model"] for macro in design["macros"] if macro.get("model")]
    files = [str(ROOT / name) for name in models + design["files"] + design["bench"]["files"]]

    # behavioural clock gate under the kit's cell name, a latch and an AND
    cell = folder / "clock_gate_cell.sv"
    cell.write_text(CLOCK_GATE_CELL)

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"),
               "-o", "bench", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--output-groups", "4", "--output-split-cfuncs", "1000", str(cell)] + files
    log = folder / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    bench = folder / "obj" / "bench"
    if status or not bench.is_file():
        fail(f"bench build failed, see {log}")
    return bench


def run_draw(bench, folder, run, seed, states):
    # the bench reads tests/cases/CASE from its working folder; every case of the run is drawn from the seed
    gen_cases.SEED = seed
    work = folder / run / f"seed{seed}"
    for name in RUNS[run]:
        try:
            files = gen_cases.case_files(name, states)
        except SystemExit as error:
            fail(f"seed {seed}: no {name} case of the run's definition ({error})")
        case = work / "tests" / "cases" / name
        case.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (case / file_name).write_text(text)

    log = work / "bench.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run([str(bench), f"+test={run}"], cwd=work, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            fail(f"seed {seed}: the run took more than 600 s, see {log}")
    text = log.read_text()
    figures = FIGURE.findall(text)
    if status or "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        fail(f"seed {seed}: the run did not pass, see {log}")
    if len(figures) != 1:
        fail(f"seed {seed}: the run printed {len(figures)} throughput figures, see {log}")
    return float(figures[0])


def main():
    parser = argparse.ArgumentParser(description="run draws of a sustained run's cases through the testbench")
    parser.add_argument("seeds", nargs="*", type=int)
    parser.add_argument("--run", choices=sorted(RUNS), default="tputmix")
    parser.add_argument("--bench", type=Path, help="a built testbench, else one is built in the work folder")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "throughput_draws")
    parser.add_argument("--states", type=int, default=NFA_STATES)
    arguments = parser.parse_args()

    bench = arguments.bench or build_bench(arguments.work)
    if not bench.is_file():
        fail(f"{bench} is not a file")
    figures = {}
    for seed in arguments.seeds or DRAWS[arguments.run]:
        figures[seed] = run_draw(bench.resolve(), arguments.work.resolve(), arguments.run, seed, arguments.states)
        print(f"seed {seed} {figures[seed]:.3f}", flush=True)
    lowest = min(figures, key=figures.get)
    highest = max(figures, key=figures.get)
    print(f"{arguments.run}: lowest {figures[lowest]:.3f} at seed {lowest}, highest {figures[highest]:.3f} at seed "
          f"{highest}, over {len(figures)} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
