#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
STDCELL = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
COMBINATIONAL = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020")

# sequential cells, with non-blocking updates
# The kit's models update their flops in the active region, so a flop behind a clock buffer or a clock gate
# can see data that its neighbour launched on the same edge. These models keep every clock edge ahead of the data.
SEQUENTIAL = {
    "DFFHQN": ("(QN, D, CLK)", "output reg QN; input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(posedge CLK) Q <= D;"),
    "DFFLQN": ("(QN, D, CLK)", "output reg QN; input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    "DFFLQ": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(negedge CLK) Q <= D;"),
    "SDFH": ("(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
             "always @(posedge CLK) QN <= ~((SE & SI) | (~SE & D));"),
    "SDFL": ("(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
             "always @(negedge CLK) QN <= ~((SE & SI) | (~SE & D));"),
    "DFFASRHQN": ("(QN, D, RESETN, SETN, CLK)", "output reg QN; input D, RESETN, SETN, CLK;",
                  "always @(posedge CLK or negedge RESETN or negedge SETN) if (!SETN) QN <= 1'b0; "
                  "else if (!RESETN) QN <= 1'b1; else QN <= ~D;"),
    "DHL": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(CLK or D) if (CLK) Q <= D;"),
    "DLL": ("(Q, D, CLK)", "output reg Q; input D, CLK;", "always @(CLK or D) if (!CLK) Q <= D;"),
    "ICG": ("(GCLK, ENA, SE, CLK)", "output GCLK; input ENA, SE, CLK; reg open;",
            "always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE; assign GCLK = CLK & open;"),
}
SEQUENTIAL_NAMES = re.compile(r"^module\s+((DFFASRHQN|DFFHQN|DFFHQ|DFFLQN|DFFLQ|SDFH|SDFL|DHL|DLL|ICG)\w*)_ASAP7_75t_R\b", re.M)


def write_cell_models(folder):
    """Writes the kit's combinational models for every flavour, and the sequential ones above, into one file."""
    parts = []
    for group in COMBINATIONAL:
        text = (STDCELL / f"asap7sc7p5t_{group}.v").read_text()
        for flavour in FLAVOURS:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    sequential = (STDCELL / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text()
    for match in SEQUENTIAL_NAMES.finditer(sequential):
        ports, declarations, body = SEQUENTIAL[match[2]]
        for flavour in FLAVOURS:
            parts.append(f"module {match[1]}_ASAP7_75t_{flavour} {ports};\n  {declarations}\n  {body}\nendmodule\n")
    for flavour in FLAVOURS:
        for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            parts.append(f"module {cell}_ASAP7_75t_{flavour} ();\nendmodule\n")
    path = Path(folder) / "cells.v"
    path.write_text("\n".join(parts))
    return path


def cell_outputs():
    """Output pins of every kit cell, by cell name."""
    outputs = {}
    for path in sorted(STDCELL.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        for name, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b.*?;(.*?)^endmodule", path.read_text(), re.M | re.S):
            pins = set()
            for declared in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(part.strip() for part in declared.split(","))
            for flavour in FLAVOURS:
                outputs[f"{name}_ASAP7_75t_{flavour}"] = pins
    return outputs


# structural netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(tokens, position):
    """One net reference at tokens[position]: a name with an optional bit. Returns (name, next position)."""
    name = tokens[position].lstrip("\\")
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:end]) + "]"
        position = end + 1
    return name, position


def expression(tokens, position):
    """A connection: one net, a constant or a concatenation. Returns (list of bits MSB first, next position)."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = expression(tokens, position)
            bits.extend(more)
        return bits, position + 1
    if tokens[position] == ")":
        return [], position
    if re.match(r"\d+'", tokens[position]):
        return [None], position + 1
    name, position = net_name(tokens, position)
    return [name], position


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        """Bits of a port or net, MSB first."""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    for name, body in re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        module = Module(name.lstrip("\\"))
        assigns = []
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    end = rest.index("]")
                    high, low = "".join(rest[1:end]).split(":")
                    width = (int(high), int(low))
                    rest = rest[end + 1:]
                for item in rest:
                    if item == ",":
                        continue
                    item = item.lstrip("\\")
                    if width:
                        module.widths[item] = width
                    if keyword != "wire":
                        module.ports[item] = keyword
            elif keyword == "assign":
                equals = tokens.index("=")
                left, _ = expression(tokens, 1)
                right, _ = expression(tokens, equals + 1)
                assigns.append((left, right))
            elif len(tokens) > 2:
                cell = keyword.lstrip("\\")
                position = 1
                if tokens[position] == "#":
                    depth, position = 0, position + 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                instance, position = net_name(tokens, position)
                pins = {}
                while position < len(tokens):
                    if tokens[position] == ".":
                        pin = tokens[position + 1].lstrip("\\")
                        bits, position = expression(tokens, position + 3)
                        pins[pin] = bits
                    position += 1
                module.instances[instance] = (cell, pins)

        # whole buses and part selects, bit by bit
        def expand(bits):
            found = []
            for bit in bits:
                select = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", bit or "")
                if select and select[1] in module.widths:
                    high, low = int(select[2]), int(select[3])
                    step = -1 if high >= low else 1
                    found.extend(f"{select[1]}[{index}]" for index in range(high, low + step, step))
                elif bit in module.widths:
                    found.extend(module.bits(bit))
                else:
                    found.append(bit)
            return found

        for instance, (cell, pins) in module.instances.items():
            module.instances[instance] = (cell, {pin: expand(bits) for pin, bits in pins.items()})
        for left, right in assigns:
            for target, source in zip(expand(left), expand(right)):
                module.aliases[target] = source
        modules[module.name] = module


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}

    def driver_map(self, module):
        """Each net's driver: ('port', bit) or (instance, pin bit), after aliases."""
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for instance, (cell, pins) in module.instances.items():
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    if child.ports.get(pin) != "output":
                        continue
                    for pin_bit, net in zip(child.bits(pin), bits):
                        if net is not None:
                            drivers[net] = (instance, pin_bit)
                elif pin in self.outputs.get(cell, ()):
                    if bits and bits[0] is not None:
                        drivers[bits[0]] = (instance, pin)
        self.drivers[module.name] = drivers
        return drivers

    def resolve(self, module, net):
        seen = set()
        while net in module.aliases and net not in seen:
            seen.add(net)
            net = module.aliases[net]
        return net

    def connection(self, module, instance, pin_bit):
        cell, pins = module.instances[instance]
        child = self.modules.get(cell)
        pin = re.sub(r"\[.*", "", pin_bit)
        bits = pins.get(pin, [])
        if child is not None and pin in child.widths:
            index = child.bits(pin).index(pin_bit)
            return bits[index] if index < len(bits) else None
        return bits[0] if bits else None

    def trace(self, module, net, memo):
        """Follows a chain backward from net to an input port of module.
        Returns (flops, inversions, input port bit); flops are (name, clock) from the input end."""
        flops, inversions = [], 0
        drivers = self.driver_map(module)
        while True:
            net = self.resolve(module, net)
            if net is None:
                raise ChainError(f"{module.name}: the chain meets a constant")
            if net not in drivers:
                raise ChainError(f"{module.name}: net {net} has no driver")
            instance, pin = drivers[net]
            if instance == "port":
                flops.reverse()
                return flops, inversions, pin
            cell = module.instances[instance][0]
            child = self.modules.get(cell)
            if child is not None:
                key = (cell, pin)
                if key not in memo:
                    memo[key] = self.trace(child, pin, memo)
                inner, inner_inversions, inner_port = memo[key]
                flops.extend((f"{instance}/{name}", self.clock_through(module, instance, clock))
                             for name, clock in reversed(inner))
                inversions += inner_inversions
                net = self.connection(module, instance, inner_port)
                continue
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            if re.match(r"(BUF|HB)", base):
                net = self.connection(module, instance, "A")
            elif base.startswith("INV"):
                inversions += 1
                net = self.connection(module, instance, "A")
            elif re.match(r"SDF[HL]", base) and pin == "QN":
                inversions += 1
                flops.append((instance, self.clock(module, self.connection(module, instance, "CLK"))))
                net = self.connection(module, instance, "SI")
            else:
                raise ChainError(f"{module.name}: the chain passes through {instance} ({cell}) at {pin}")

    def clock(self, module, net):
        """The input port bit of module that a clock pin's net comes from, through buffers and clock gates."""
        drivers = self.driver_map(module)
        for _ in range(1000):
            net = self.resolve(module, net)
            if net is None or net not in drivers:
                return f"{module.name}:undriven"
            instance, pin = drivers[net]
            if instance == "port":
                return pin
            cell = module.instances[instance][0]
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            if re.match(r"(BUF|HB|INV)", base):
                net = self.connection(module, instance, "A")
            elif base.startswith("ICG"):
                net = self.connection(module, instance, "CLK")
            else:
                return f"{module.name}:{instance}"
        return f"{module.name}:loop"

    def clock_through(self, module, instance, inner_clock):
        """Maps a clock found inside a child instance to its source in module."""
        child = self.modules[module.instances[instance][0]]
        if inner_clock in child.ports:
            return self.clock(module, self.connection(module, instance, inner_clock))
        if re.sub(r"\[.*", "", inner_clock) in child.ports:
            return self.clock(module, self.connection(module, instance, inner_clock))
        return inner_clock


    def scan_flops(self, module):
        count = 0
        for cell, _ in module.instances.values():
            if cell in self.modules:
                count += self.scan_flops(self.modules[cell])
            elif re.match(r"SDF[HL]", cell):
                count += 1
        return count


class ChainError(Exception):
    pass


def write_bench(folder, top, chains, cycles, seed):
    """A testbench that shifts a pseudo-random stream into every chain and prints what each cycle brings out."""
    width = len(top.bits("scan_in"))
    clocks = sorted({clock for chain in chains.values() for _, clock in chain["flops"]})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg shift_clock = 1'b0;",
             f"  reg [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
             "  reg [63:0] state;", "  integer cycle;", "", "  // shift clock", "  always #5 shift_clock = ~shift_clock;", ""]
    connections = []
    for port, direction in top.ports.items():
        size = len(top.bits(port))
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif direction == "input" and port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif direction == "input":
            connections.append(f".{port}({size}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top.name} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines += ["", "  // stimulus and strobe",
              "  initial begin",
              f"    state = 64'd{seed};",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge shift_clock);",
              "      $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out);",
              f"      repeat ({width}) begin",
              "        state = state ^ (state << 13);",
              "        state = state ^ (state >> 7);",
              "        state = state ^ (state << 17);",
              "        scan_in = {scan_in, state[0]};",
              "      end",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    path = Path(folder) / "scan_shift_tb.v"
    path.write_text("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a stitched netlist")
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog; repeat for hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="a macro's simulation model")
    parser.add_argument("--folder", required=True, help="build folder for the bench and the log")
    parser.add_argument("--tolerance", type=float, default=0.10, help="allowed spread of chain lengths on one clock")
    parser.add_argument("--extra", type=int, default=256, help="bits compared on each chain beyond its length")
    parser.add_argument("--seed", type=int, default=20261)
    arguments = parser.parse_args()

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        sys.exit("scan shift: FAIL, no simulator command in SIM_RUN")
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)

    if missing := [path for path in arguments.netlist + arguments.model if not Path(path).is_file()]:
        sys.exit(f"scan shift: FAIL, missing {', '.join(missing)}")
    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.top not in modules:
        sys.exit(f"scan shift: FAIL, no module {arguments.top} in the netlists")
    top = modules[arguments.top]
    design = Design(modules, cell_outputs())
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        sys.exit(f"scan shift: FAIL, {top.name} has no scan_in and scan_out ports")

    # chains from the netlist
    failures = []
    chains = {}
    memo = {}
    for index, bit in enumerate(reversed(top.bits("scan_out"))):
        try:
            flops, inversions, start = design.trace(top, bit, memo)
        except ChainError as error:
            failures.append(f"chain {index}: {error}")
            continue
        if start != f"scan_in[{index}]":
            failures.append(f"chain {index}: scan_out[{index}] leads back to {start}, not scan_in[{index}]")
            continue
        clocks = sorted({clock for _, clock in flops})
        chains[index] = {"flops": flops, "inversions": inversions, "clocks": clocks}
        if not flops:
            failures.append(f"chain {index}: holds no flop")
        if len(clocks) > 1:
            failures.append(f"chain {index}: mixes the clocks {', '.join(clocks)}")
        if any(":" in clock for clock in clocks):
            failures.append(f"chain {index}: a flop's clock comes from no port ({', '.join(clocks)})")

    # every scan flop on exactly one chain
    on_chains = [name for chain in chains.values() for name, _ in chain["flops"]]
    if len(set(on_chains)) != len(on_chains):
        failures.append(f"{len(on_chains) - len(set(on_chains))} flops stand on two chains")
    flops = design.scan_flops(top)
    if not failures and len(on_chains) != flops:
        failures.append(f"{flops - len(on_chains)} of {flops} scan flops are on no chain")

    # length and balance
    # Every chain of one clock, the hardened blocks' chains and the top's own alike, must be within the
    # tolerance of the others, because the longest sets the shift time of the whole chip.
    print(f"{'chain':>5} {'clock':>6} {'flops':>6} {'own':>6} {'inverting':>9}")
    lengths_by_clock = {}
    for index, chain in chains.items():
        own = sum(1 for name, _ in chain["flops"] if "/" not in name)
        clock = ",".join(chain["clocks"]) or "-"
        print(f"{index:>5} {clock:>6} {len(chain['flops']):>6} {own:>6} {'yes' if chain['inversions'] % 2 else 'no':>9}")
        lengths_by_clock.setdefault(clock, []).append(len(chain["flops"]))
    for clock, lengths in sorted(lengths_by_clock.items()):
        spread = (max(lengths) - min(lengths)) / min(lengths)
        verdict = "within" if spread <= arguments.tolerance else "over"
        print(f"balance on {clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{100 * spread:.1f}% ({verdict} {100 * arguments.tolerance:.0f}%)")
        if spread > arguments.tolerance:
            failures.append(f"chains on {clock} differ by {100 * spread:.1f}%")

    # shift simulation
    compared = {}
    if chains:
        longest = max(len(chain["flops"]) for chain in chains.values())
        cycles = longest + arguments.extra
        files = [write_cell_models(folder), *map(os.path.abspath, arguments.model),
                 *map(os.path.abspath, arguments.netlist), write_bench(folder, top, chains, cycles, arguments.seed)]
        (folder / "files.f").write_text("".join(f"{path}\n" for path in files))
        log = folder / "shift.log"
        with open(log, "w") as stream:
            run = subprocess.run([*simulator.split(), str(folder / "files.f"), "scan_shift_tb"],
                                 stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
        text = log.read_text()
        if run.returncode != 0 or "SHIFT DONE" not in text:
            failures.append(f"the simulation ended with {run.returncode} before its last cycle; see {log}")
        samples = []
        for line in text.splitlines():
            match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)", line.strip())
            if match:
                samples.append((match[2][::-1], match[3][::-1]))
        if len(samples) != cycles and "SHIFT DONE" in text:
            failures.append(f"the log holds {len(samples)} of {cycles} cycles")
        for index, chain in chains.items():
            length, invert = len(chain["flops"]), chain["inversions"] % 2
            wrong = unknown = 0
            for cycle in range(length - 1, len(samples)):
                expected = samples[cycle - length + 1][0][index]
                seen = samples[cycle][1][index]
                if seen not in "01":
                    unknown += 1
                elif int(seen) != int(expected) ^ invert:
                    wrong += 1
            compared[index] = len(samples) - length + 1
            if compared[index] <= 0 or wrong or unknown:
                failures.append(f"chain {index}: {wrong} wrong and {unknown} unknown of {compared[index]} bits")
            else:
                print(f"chain {index}: {compared[index]} bits returned after {length} cycles")

    for failure in failures:
        print(f"FAIL {failure}")
    width = len(top.bits("scan_in"))
    if failures or len(chains) != width:
        print(f"scan shift: FAIL, {len(failures)} faults in {width} chains of {top.name}")
        sys.exit(1)
    print(f"scan shift: PASS, {width} chains of {top.name}, {sum(len(c['flops']) for c in chains.values())} flops")


if __name__ == "__main__":
    main()
