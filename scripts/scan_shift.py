#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "v" / "scan"
CHAINS = {"rpc_port": 8, "rpc_top": 9}
CORE_CHAINS = 8
PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]
MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:,.=]")

# A flop's output gets 100 ps in simulation. With zero-delay cells, a flop
# behind a clock gate or tree buffer is clocked some delta cycles late and
# would take its neighbour's new value.
FLOP_DELAY_NS = 0.1


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}


def expand(name, module, index=None, low=None):
    if index is not None and low is None:
        return [f"{name}[{index}]"]
    if index is not None:
        step = -1 if index >= low else 1
        return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_expression(tokens, position, module)
            bits.extend(more)
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            return expand(token, module, index, int(tokens[position + 3])), position + 5
        return expand(token, module, index), position + 3
    return expand(token, module), position


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            raise ChainError(f"{path}: statement outside a module: {' '.join(tokens[:6])}")
        if tokens[0] in ("input", "output", "inout", "wire"):
            names = tokens[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    module.widths[name] = width
                if tokens[0] != "wire":
                    module.directions[name] = tokens[0]
            continue
        if tokens[0] == "assign":
            raise ChainError(f"{path}: assign statements are not read: {' '.join(tokens[:6])}")
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(":
            raise ChainError(f"{path}: unread statement: {' '.join(tokens[:6])}")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ChainError(f"{path}: {name}: connections by order are not read")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                pins[pin] = []
                position += 1
                continue
            bits, position = parse_expression(tokens, position, module)
            pins[pin] = bits
            position += 1
        module.instances[name] = (master, pins)
    return modules


def kind_of(master):
    if master.startswith(("BUF", "HB")) and CELL.match(master):
        return "buffer"
    if master.startswith("INV") and CELL.match(master):
        return "inverter"
    if master.startswith("SDFH") and CELL.match(master):
        return "flop"
    if master.startswith("ICG") and CELL.match(master):
        return "gate"
    return "other"


class Level:
    def __init__(self, module):
        self.module = module
        self.loads = defaultdict(list)
        self.drivers = {}
        self.flops = []
        for name, (master, pins) in module.instances.items():
            kind = kind_of(master)
            if kind == "flop":
                self.flops.append(name)
            for pin, bits in pins.items():
                for bit_number, net in enumerate(bits):
                    if pin in OUTPUT_PINS and CELL.match(master):
                        self.drivers[net] = (name, pin)
                    elif master == "rpc_port" and pin == "scan_out":
                        self.drivers[net] = (name, f"scan_out[{len(bits) - 1 - bit_number}]")
                    elif master == "rpc_port" and pin == "scan_in":
                        self.loads[net].append((name, f"scan_in[{len(bits) - 1 - bit_number}]"))
                    else:
                        self.loads[net].append((name, pin))

    def single(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            raise ChainError(f"{self.module.name}: {instance} has no net on {pin}")
        return bits[0]

    def partition_pin(self, instance, pin):
        name, index = pin[:-1].split("[")
        bits = self.module.instances[instance][1][name]
        return bits[len(bits) - 1 - int(index)]

    def reach(self, net):
        """Terminals reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.module.directions.get("scan_out") == "output":
                found.append(("port", current, inversions))
            for instance, pin in self.loads.get(current, []):
                master = self.module.instances[instance][0]
                kind = kind_of(master)
                if kind in ("buffer", "inverter") and pin == "A":
                    queue.append((self.single(instance, "Y"), inversions + (kind == "inverter")))
                elif kind == "flop" and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif master == "rpc_port" and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), inversions))
        return found

    def clock_root(self, instance):
        net = self.single(instance, "CLK")
        for _ in range(64):
            if self.module.directions.get(net.split("[")[0]) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master = self.module.instances[driver[0]][0]
            kind = kind_of(master)
            if kind in ("buffer", "inverter"):
                net = self.single(driver[0], "A")
            elif kind == "gate":
                net = self.single(driver[0], "CLK")
            else:
                return None
        return None

    def trace(self, chain, partition_chains=None):
        """Follow chain from scan_in[chain] to scan_out[chain]: flops, inversions and partitions on the way."""
        net = f"scan_in[{chain}]"
        flops = []
        partitions = []
        inversions = 0
        length = 0
        while True:
            terminals = self.reach(net)
            if len(terminals) != 1:
                where = ", ".join(f"{kind} {target}" for kind, target, _ in terminals) or "nothing"
                raise ChainError(f"{self.module.name}: chain {chain} breaks after {length} flops at net {net}: reaches {where}")
            kind, target, on_way = terminals[0]
            inversions += on_way
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise ChainError(f"{self.module.name}: chain {chain} ends at {target}")
                return flops, partitions, length, inversions % 2
            if kind == "flop":
                if target in flops:
                    raise ChainError(f"{self.module.name}: chain {chain} loops at {target}")
                flops.append(target)
                length += 1
                inversions += 1
                net = self.single(target, "QN")
            else:
                instance, pin = target
                index = int(pin[:-1].split("[")[1])
                if partition_chains is None:
                    raise ChainError(f"{self.module.name}: chain {chain} enters {instance} with no partition netlist")
                sub_length, sub_inversions = partition_chains[index]
                partitions.append((instance, index))
                length += sub_length
                inversions += sub_inversions
                net = self.partition_pin(instance, f"scan_out[{index}]")


def find_netlist(level, overrides):
    if level in overrides:
        path = Path(overrides[level])
        if not path.exists():
            raise ChainError(f"no netlist {path}")
        return path
    final = ROOT / "build" / level / "6_final.v"
    if final.exists():
        return final
    database = ROOT / "build" / level / "3_place.odb"
    if not database.exists():
        raise ChainError(f"no build/{level}/6_final.v and no placed database to write one from")
    placed = WORK / f"{level}_3_place.v"
    if placed.exists() and placed.stat().st_mtime > database.stat().st_mtime:
        return placed
    WORK.mkdir(parents=True, exist_ok=True)
    script = WORK / f"write_{level}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {placed}\n")
    print(f"scan: writing {placed.relative_to(ROOT)} from {database.relative_to(ROOT)}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not placed.exists():
        raise ChainError(f"openroad could not write {placed}: {result.stdout[-2000:]}{result.stderr[-2000:]}")
    return placed


def check_level(level, module, partition_chains=None):
    """Trace every chain of a level and hold it to the plan's chain order and clocks."""
    structure = Level(module)
    chains = []
    on_chain = set()
    failed = False
    for chain in range(CHAINS[level]):
        flops, partitions, length, inversions = structure.trace(chain, partition_chains)
        on_chain.update(flops)
        route = " -> ".join(f"{instance} chain {index}" for instance, index in partitions)
        print(f"scan: {level} chain {chain}: {len(flops)} own flops{', then ' + route if route else ''}, "
              f"{length} flops in all, {'inverted' if inversions else 'upright'}")
        if level == "rpc_top":
            wanted = [(instance, chain) for instance in PARTITIONS] if chain < CORE_CHAINS else []
            if partitions != wanted:
                print(f"scan: {level} chain {chain} does not pass {', '.join(PARTITIONS)} in order")
                failed = True
        clock = "axi_clk" if level == "rpc_top" and chain == CORE_CHAINS else "clk"
        strays = [flop for flop in flops if structure.clock_root(flop) != clock]
        if strays:
            print(f"scan: {level} chain {chain}: {len(strays)} flops not clocked by {clock}, first {strays[0]}")
            failed = True
        chains.append((length, inversions))
    missing = [flop for flop in structure.flops if flop not in on_chain]
    print(f"scan: {level}: {len(on_chain)} of {len(structure.flops)} scan flops on chains")
    if missing:
        print(f"scan: {level}: {len(missing)} scan flops on no chain, first {missing[0]}")
        failed = True
    return chains, failed


def write_cells(masters, path):
    """Cell library for the netlists: the kit's models, copied for each Vt flavour used."""
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = {}
    primitives = {}
    for group in MODEL_FILES:
        files = list(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            raise ChainError(f"no single {group} model file in {folder}")
        text = files[0].read_text()
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.M | re.S):
            models[match.group(1)] = match.group(0)
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", (folder / "empty.v").read_text(), re.M | re.S):
        models.setdefault(match.group(1), match.group(0))

    blocks = [f"// Generated by scripts/scan_shift.py from the ASAP7 models in {folder}", "`timescale 1ns/10ps"]
    blocks.extend(primitives.values())
    missing = []
    for master in sorted(masters):
        match = CELL.match(master)
        if not match:
            continue
        source = models.get(f"{match.group(1)}_ASAP7_75t_R") or models.get(master)
        if source is None:
            missing.append(master)
            continue
        text = re.sub(r"^module\s+\w+", f"module {master}", source)
        if master.startswith(("SDF", "DFF")):
            text = re.sub(r"\bbuf \((QN?), ", rf"buf #({FLOP_DELAY_NS}) (\1, ", text)
        blocks.append("`celldefine\n" + text + "\n`endcelldefine")
    if missing:
        raise ChainError(f"no model for {', '.join(missing)}")
    path.write_text("\n\n".join(blocks) + "\n")


def main():
    parser = argparse.ArgumentParser(description="flush a pattern through every scan chain of a netlist")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    arguments = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in arguments.netlist)
    level = arguments.level

    try:
        print(f"scan: {level}, scan_en = 1, both clocks at 10 ns", flush=True)
        netlists = [find_netlist("rpc_port", overrides)]
        if level == "rpc_top":
            netlists.append(find_netlist("rpc_top", overrides))
        modules = {}
        for netlist in netlists:
            print(f"scan: reading {netlist}", flush=True)
            modules.update(parse_netlist(netlist))
        for name in ["rpc_port", level]:
            if name not in modules:
                raise ChainError(f"no module {name} in {', '.join(map(str, netlists))}")

        # trace the chains
        chains, failed = check_level("rpc_port", modules["rpc_port"])
        if level == "rpc_top":
            chains, top_failed = check_level("rpc_top", modules["rpc_top"], chains)
            failed |= top_failed
        if failed:
            print("scan: FAIL, the chains do not follow the plan")
            return 1

        # simulate the shift
        WORK.mkdir(parents=True, exist_ok=True)
        masters = {master for module in modules.values() for master, _ in module.instances.values()}
        cells = WORK / f"{level}_cells.v"
        write_cells(masters, cells)
        image = WORK / f"{level}.vvp"
        models = sorted(str(path) for path in (ROOT / "rtl" / "models").glob("*.v"))
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                   f"-Pscan_shift_tb.CHAINS={CHAINS[level]}", f"-Pscan_shift_tb.TOP={int(level == 'rpc_top')}",
                   str(ROOT / "tb" / "scan_shift_tb.sv"), str(cells), *map(str, netlists), *models]
        print(f"scan: compiling {len(masters)} cell types with Icarus", flush=True)
        result = subprocess.run(command, capture_output=True, text=True)
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry:" not in line]
        if result.returncode != 0:
            raise ChainError("iverilog failed:\n" + "\n".join(errors[-30:]))
        plusargs = []
        for chain, (length, inversions) in enumerate(chains):
            plusargs += [f"+length{chain}={length}", f"+invert{chain}={inversions}"]
        print(f"scan: running {image.relative_to(ROOT)}", flush=True)
        process = subprocess.Popen(["vvp", "-n", str(image), *plusargs], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        passed = False
        for line in process.stdout:
            print(line, end="", flush=True)
            passed |= line.strip() == "SCAN PASS"
        if process.wait() != 0 or not passed:
            print(f"scan: {level}: FAIL")
            return 1
        print(f"scan: {level}: PASS")
        return 0
    except (ChainError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan: {level}: cannot run: {error}")
        print(f"scan: {level}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
