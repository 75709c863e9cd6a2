#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD, so run again under its interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

# The partition keeps 54% utilization after the tree and repair. A placed
# design may sit 6 points either side: the tree and hold buffers still add
# a few points, and outside the band the outline must be derived again.
UTILIZATION_TARGET = 54.0
UTILIZATION_BAND = 6.0

# Chains of one level may differ by this share of their mean length.
CHAIN_SPREAD = 0.05

HORIZONTAL_PIN_LAYERS = ("M4", "M6")
VERTICAL_PIN_LAYERS = ("M5", "M7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Pin sides that the plan gives each level, by port name prefix.
PIN_SIDES = {
    "rpc_port": [
        ("desc_", "west"), ("lkp_", "east"), ("mc_", "east"), ("tbl_", "east"),
        ("clk", "south"), ("rst_n", "south"), ("scan_", "south"),
    ],
    "rpc_top": [
        ("desc", "west"), ("res", "east"), ("htx_in_", "north"), ("s_axi_", "north"),
        ("clk", "north"), ("axi_clk", "north"), ("rst_n", "north"), ("axi_rst_n", "north"),
        ("scan_", "north"), ("htx_out_", "south"),
    ],
}


class Checker:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def result(self, item, faults, detail=""):
        if faults:
            self.failures += 1
            print(f"check_floorplan: {self.level}: {item}: FAIL ({len(faults)})")
            for fault in faults[:12]:
                print(f"    {fault}")
            if len(faults) > 12:
                print(f"    and {len(faults) - 12} more")
        else:
            print(f"check_floorplan: {self.level}: {item}: ok{' (' + detail + ')' if detail else ''}")


# Tcl settings

def tcl_words(text):
    """Split a Tcl list into its words, keeping braced words whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    """Read the literal 'set NAME VALUE' lines of a flow settings file."""
    settings = {}
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^set (\w+) (.*)$", lines[index].strip())
        index += 1
        if not match:
            continue
        name, value = match.groups()
        while value.count("{") > value.count("}") and index < len(lines):
            value += "\n" + lines[index]
            index += 1
        if value.startswith("["):
            continue
        settings[name] = value.strip()[1:-1] if value.startswith("{") else value.strip()
    return settings


# database

def open_design(level, database):
    db = odb.dbDatabase.create()
    if database.suffix == ".odb":
        odb.read_db(db, str(database))
    else:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        lefs = [platform / "asap7_tech_1x_201209.lef"]
        lefs += [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
        lefs += [platform / "fakeram_256x64.lef", platform / "fakeregfile_64x64.lef"]
        if level == "rpc_top":
            lefs.append(ROOT / "build/rpc_port/views/rpc_port.lef")
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(database))
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_box(bterm):
    box = bterm.getBBox()
    layers = {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
    return box, layers


def edge_of(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get), min(distances.values())


def clock_root(net):
    """Follow a clock net back through gates and buffers to its port."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        clocked = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("CLK", "A")]
        if not clocked:
            return None
        net = clocked[0].getNet()
    return None


def is_block(inst):
    return inst.getMaster().isBlock()


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# checks

def check_utilization(check, block, settings):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    # Fill and decap cells of a routed database count as free space.
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * used / core_area
    if check.level == "rpc_port":
        low, high = UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND
        faults = [] if low <= utilization <= high else [f"{utilization:.1f}% is outside {low:.0f} to {high:.0f}%"]
        if float(settings["utilization_target"]) != UTILIZATION_TARGET:
            faults.append(f"setup.tcl aims at {settings['utilization_target']}%, the plan at {UTILIZATION_TARGET:.0f}%")
        check.result("utilization", faults, f"{utilization:.1f}%, band {low:.0f} to {high:.0f}%")
    else:
        print(f"check_floorplan: {check.level}: utilization: {utilization:.1f}% (a figure only, the top has no target)")


def check_keepouts(check, block, halos):
    faults = []
    macros = [inst for inst in block.getInsts() if is_block(inst)]
    zones = []
    for macro in macros:
        halo = round(halos[macro.getMaster().getName()] * block.getDbUnitsPerMicron())
        box = macro.getBBox()
        zones.append((macro.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for inst in block.getInsts():
        if is_block(inst) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, low_x, low_y, high_x, high_y in zones:
            if box.xMin() < high_x and low_x < box.xMax() and box.yMin() < high_y and low_y < box.yMax():
                faults.append(f"{inst.getName()} ({inst.getMaster().getName()}) lies within the keep-out of {name}")
    detail = ", ".join(f"{name} {halo} um" for name, halo in halos.items())
    check.result("macro keep-outs", faults, detail)


def check_orientations(check, block, allowed):
    faults = []
    count = 0
    for inst in block.getInsts():
        if not is_block(inst):
            continue
        count += 1
        orientation = inst.getOrient()
        master = inst.getMaster().getName()
        if orientation not in allowed[master]:
            faults.append(f"{inst.getName()} ({master}) is {orientation}, allowed {' '.join(allowed[master])}")
    check.result("macro orientation", faults, f"{count} macros")


def check_pin_sides(check, block, settings):
    faults = []
    sides = PIN_SIDES[check.level]
    wanted_layers = {"west": HORIZONTAL_PIN_LAYERS, "east": HORIZONTAL_PIN_LAYERS,
                     "north": VERTICAL_PIN_LAYERS, "south": VERTICAL_PIN_LAYERS}
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for prefix, side in sides if name.startswith(prefix)), None)
        if wanted is None:
            faults.append(f"{name} has no side in the plan")
            continue
        count += 1
        if not bterm.getBPins():
            faults.append(f"{name} is not placed")
            continue
        box, layers = pin_box(bterm)
        side, distance = edge_of(block, box)
        if side != wanted or distance > 0:
            faults.append(f"{name} is on the {side} edge, the plan puts it {wanted}")
        if not layers <= set(wanted_layers[wanted]):
            faults.append(f"{name} is on {' '.join(sorted(layers))}, {wanted} pins go on {' or '.join(wanted_layers[wanted])}")

    # the flow's settings name the same sides
    named = dict(zip(tcl_words(settings["pin_sides"])[0::2], tcl_words(settings["pin_sides"])[1::2]))
    for side, names in named.items():
        for name in tcl_words(names):
            wanted = next((wanted for prefix, wanted in sides if name.startswith(prefix)), None)
            if wanted != side:
                faults.append(f"setup.tcl puts {name} {side}, the plan puts it {wanted}")
    for key, allowed in (("horizontal_pin_layer", HORIZONTAL_PIN_LAYERS), ("vertical_pin_layer", VERTICAL_PIN_LAYERS)):
        if settings[key] not in allowed:
            faults.append(f"setup.tcl sets {key} {settings[key]}, allowed {' or '.join(allowed)}")
    check.result("pin sides and layers", faults, f"{count} pins")


def check_routing_layers(check, block, settings):
    limits = tomllib.loads((ROOT / f"signoff/{check.level}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    faults = []
    if settings["max_routing_layer"] != top_layer:
        faults.append(f"setup.tcl routes up to {settings['max_routing_layer']}, the limit is {top_layer}")
    if LAYER_ORDER.index(settings["min_routing_layer"]) > LAYER_ORDER.index(top_layer):
        faults.append(f"setup.tcl starts routing at {settings['min_routing_layer']}, above {top_layer}")
    if settings["supply_pin_layer"] != supply_layer:
        faults.append(f"setup.tcl puts the supply pins on {settings['supply_pin_layer']}, the limit is {supply_layer}")
    highest = LAYER_ORDER.index(top_layer)
    for bterm in block.getBTerms():
        for layer in pin_box(bterm)[1]:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest:
                faults.append(f"pin {bterm.getName()} is on {layer}, above {top_layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer().getName() if not wire.isVia() else None
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest:
                    faults.append(f"supply {net.getName()} has a strap on {layer}, above {top_layer}")
                    break
    check.result("routing layers", faults, f"{settings['min_routing_layer']} to {top_layer}, supply pins on {supply_layer}")


def check_top_arrangement(check, block, settings, placed):
    """The top's own targets: cluster, channels, banks, strips and pin order."""
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = um(block, die.dx())
    # The east strip is a share of the frozen outline's width, so that
    # revision B, whose east edge moves west by that share, keeps every
    # macro west of the same line.
    strip_west = float(settings["outline_width"]) * (1 - float(settings["east_strip_share"]))
    insts = {inst.getName(): inst for inst in block.getInsts()}

    # partitions in the 2 by 2 cluster
    faults = []
    places = tcl_words(settings["partition_places"])
    boxes = {}
    for name, row, column, orientation in zip(places[0::4], places[1::4], places[2::4], places[3::4]):
        inst = insts.get(name)
        if inst is None:
            faults.append(f"{name} is missing")
            continue
        boxes[(row, column)] = inst.getBBox()
        if inst.getOrient() != orientation:
            faults.append(f"{name} is {inst.getOrient()}, the plan places it {orientation}")
    if len(boxes) == 4:
        if not (boxes[("north", "west")].yMin() > boxes[("south", "west")].yMax()
                and boxes[("north", "east")].xMin() > boxes[("north", "west")].xMax()):
            faults.append("the partitions do not stand north-west, north-east, south-west, south-east")
        vertical = um(block, boxes[("north", "east")].xMin() - boxes[("north", "west")].xMax())
        horizontal = um(block, boxes[("north", "west")].yMin() - boxes[("south", "west")].yMax())
        for kind, gap in (("vertical", vertical), ("horizontal", horizontal)):
            if gap > 12.0:
                faults.append(f"the {kind} channel is {gap:.3f} um, wider than 12 um")
        cluster_east = um(block, boxes[("north", "east")].xMax())
        check.result("partition cluster and channels", faults,
                     f"channels {vertical:.3f} and {horizontal:.3f} um")
    else:
        check.result("partition cluster and channels", faults)
        return

    # bitmap banks in two columns facing each other
    faults = []
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    west = [bank for bank in banks if bank.getOrient() == "MY"]
    east = [bank for bank in banks if bank.getOrient() == "R0"]
    if len(banks) != 4 or len(west) != 2 or len(east) != 2:
        faults.append(f"{len(west)} MY and {len(east)} R0 banks, the plan has two of each")
    elif max(bank.getBBox().xMax() for bank in west) >= min(bank.getBBox().xMin() for bank in east):
        faults.append("the MY column does not stand west of the R0 column")
    for bank in banks:
        if um(block, bank.getBBox().xMin()) < cluster_east:
            faults.append(f"{bank.getName()} stands in the cluster")
    check.result("bank columns", faults, f"{len(west)} MY west, {len(east)} R0 east")

    # east strip of revision B
    faults = []
    for inst in block.getInsts():
        if is_block(inst) and um(block, inst.getBBox().xMax()) > strip_west:
            faults.append(f"{inst.getName()} reaches {um(block, inst.getBBox().xMax()):.3f} um")
    for bterm in block.getBTerms():
        if not bterm.getBPins():
            continue
        box, _ = pin_box(bterm)
        side, _ = edge_of(block, box)
        if side in ("north", "south") and um(block, box.xMax()) > strip_west:
            faults.append(f"pin {bterm.getName()} at {um(block, box.xMin()):.3f} um")
    check.result("east strip", faults, f"clear from {strip_west:.3f} um")

    # pin order by port: west and east pins north to south
    faults = []
    for prefix, side in (("desc", "west"), ("res", "east")):
        spans = []
        for port in range(4):
            heights = [pin_box(bterm)[0].yMin() for bterm in block.getBTerms()
                       if re.match(rf"{prefix}{port}_", bterm.getName()) and bterm.getBPins()]
            spans.append((min(heights), max(heights)) if heights else None)
        for port in range(3):
            if spans[port] is None or spans[port + 1] is None or spans[port][0] <= spans[port + 1][1]:
                faults.append(f"{prefix}{port}_* are not all north of {prefix}{port + 1}_* on the {side} edge")
    for bterm in block.getBTerms():
        if bterm.getName().startswith("s_axi_") and bterm.getBPins():
            x = um(block, pin_box(bterm)[0].xMin())
            if not cluster_east <= x <= strip_west:
                faults.append(f"{bterm.getName()} at {x:.3f} um is not north-east of the cluster")
    check.result("pin order", faults, "desc0 to desc3 and res0 to res3 north to south, AXI north-east")

    # The strips' buffers and registers exist only once cells are placed.
    if not placed:
        print(f"check_floorplan: {check.level}: west strip buffers and pass-through stages: left to the placed check")
        return

    # west strip buffers (plan review R4)
    faults = []
    strip = float(settings["west_strip"])
    buffered = 0
    for bterm in block.getBTerms():
        if not re.match(r"desc\d_", bterm.getName()):
            continue
        cells = [iterm.getInst() for iterm in bterm.getNet().getITerms()]
        if len(cells) != 1 or not cells[0].getMaster().getName().startswith("BUF"):
            faults.append(f"{bterm.getName()} meets {', '.join(cell.getMaster().getName() for cell in cells) or 'nothing'}")
        elif um(block, cells[0].getBBox().xMax()) > strip:
            faults.append(f"{bterm.getName()}'s buffer {cells[0].getName()} stands at {um(block, cells[0].getBBox().xMin()):.3f} um")
        else:
            buffered += 1
    check.result("west strip buffers", faults, f"{buffered} west ports buffered within {strip} um")

    # pass-through stages in their strips, under their pins
    faults = []
    height = um(block, die.dy())
    north_low = height - float(settings["north_strip"])
    south_high = float(settings["south_strip"])
    count = 0
    for inst in block.getInsts():
        name = inst.getName()
        stage = None
        match = re.match(r"u_htx\.stage([12])_(data|side)\\?\[(\d+)\\?\]", name)
        if match:
            stage, field, bit = match.groups()
        match = re.match(r"htx_out_(data|side)\\?\[(\d+)\\?\]_reg", name)
        if match:
            stage, (field, bit) = "2", match.groups()
        if stage is None:
            continue
        count += 1
        box = inst.getBBox()
        port = block.findBTerm(f"htx_{'in' if stage == '1' else 'out'}_{field}[{bit}]")
        pin_x = um(block, (port.getBBox().xMin() + port.getBBox().xMax()) / 2)
        centre_x = um(block, (box.xMin() + box.xMax()) / 2)
        if stage == "1" and um(block, box.yMin()) < north_low:
            faults.append(f"{name} at y {um(block, box.yMin()):.3f} um is below the north strip")
        if stage == "2" and um(block, box.yMax()) > south_high:
            faults.append(f"{name} at y {um(block, box.yMax()):.3f} um is above the south strip")
        if abs(centre_x - pin_x) > 5.0:
            faults.append(f"{name} stands {abs(centre_x - pin_x):.1f} um from its pin")
    if count != 2 * 576:
        faults.append(f"{count} pass-through flops, expected {2 * 576}")
    check.result("pass-through stages", faults, f"{count} flops in the strips within 5 um of their pins")
    return units


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def next_link(net, partitions):
    """Find the next scan pin or output port behind a net and its repeaters."""
    # A scan pin behind a repeater comes before an output port on the net
    # itself, since hold repair can buffer the scan branch of a flop whose
    # output is also a port.
    nets = [net]
    ports = []
    for net in nets:
        scan_inputs = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
        if len(scan_inputs) > 1:
            return "fork", net, None
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SI":
                return "flop", inst, None
            if inst.getName() in partitions and pin.startswith("scan_in"):
                return "partition", inst, re.search(r"\[(\d+)\]", pin).group(1)
            if is_repeater(inst) and len(nets) < 64:
                output = [term for term in inst.getITerms() if term.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    nets.append(output[0].getNet())
        ports += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    if ports:
        return "port", ports[0], None
    return None, None, None


def trace_chain(block, start_net, partitions):
    """Follow a chain from a net; return its flops, the partitions passed and the end port."""
    flops, passed = [], []
    net = start_net
    for _ in range(100000):
        if net is None:
            return flops, passed, None
        kind, item, chain = next_link(net, partitions)
        if kind == "flop":
            flops.append(item)
            net = item.findITerm("QN").getNet()
        elif kind == "partition":
            passed.append(item.getName())
            net = item.findITerm(f"scan_out[{chain}]").getNet()
        elif kind == "fork":
            return flops, passed, f"a fork at net {item.getName()}"
        else:
            return flops, passed, item.getName() if kind == "port" else None
    return flops, passed, None


def check_scan(check, block, settings):
    chains = int(settings["scan_chains"])
    partitions = ["u_port0", "u_port1", "u_port2", "u_port3"] if check.level == "rpc_top" else []
    faults = []
    lengths = []
    on_chain = set()
    for chain in range(chains):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            faults.append(f"scan_in[{chain}] is missing or open")
            continue
        flops, passed, end = trace_chain(block, start.getNet(), partitions)
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end or 'no output'} after {len(flops)} flops")
        clocks = {clock_root(flop.findITerm('CLK').getNet()) for flop in flops}
        if len(clocks) != 1:
            faults.append(f"chain {chain} has clocks {', '.join(sorted(str(clock) for clock in clocks)) or 'none'}")
        wanted = partitions if chain < chains - 1 or check.level == "rpc_port" else []
        if passed != wanted:
            faults.append(f"chain {chain} passes {' '.join(passed) or 'no partition'}, the plan has {' '.join(wanted) or 'none'}")
        lengths.append((chain, len(flops), clocks))
        on_chain.update(flop.getName() for flop in flops)
        print(f"check_floorplan: {check.level}: scan chain {chain}: {len(flops)} flops on "
              f"{', '.join(sorted(str(clock) for clock in clocks))}{', through ' + ' '.join(passed) if passed else ''}")

    # every scan flop is on a chain, and the chains of one clock are balanced
    missing = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst) and inst.getName() not in on_chain]
    faults += [f"{name} is on no chain" for name in missing]
    by_clock = {}
    for chain, length, clocks in lengths:
        by_clock.setdefault(tuple(sorted(str(clock) for clock in clocks)), []).append((chain, length))
    for clocks, members in by_clock.items():
        mean = sum(length for _, length in members) / len(members)
        for chain, length in members:
            if abs(length - mean) > CHAIN_SPREAD * mean + 1:
                faults.append(f"chain {chain} holds {length} flops against a mean of {mean:.0f} on {' '.join(clocks)}")
    check.result("scan chains", faults, f"{len(lengths)} chains, {len(on_chain)} flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["rpc_port", "rpc_top"])
    parser.add_argument("--database", type=Path, help="placed .odb or .def (default build/LEVEL/3_place.odb)")
    parser.add_argument("--floorplan", action="store_true",
                        help="the database is a floorplan: check only what the floorplan decides")
    args = parser.parse_args()

    database = args.database or ROOT / f"build/{args.level}/3_place.odb"
    check = Checker(args.level)
    print(f"check_floorplan: {args.level}: reading {database}")
    if not database.exists():
        print(f"check_floorplan: {args.level}: FAIL, {database} does not exist")
        sys.exit(1)
    settings = read_settings(ROOT / f"flow/{args.level}/setup.tcl")
    _, block = open_design(args.level, database)

    if args.level == "rpc_port":
        halo = float(settings["macro_halo"])
        halos = {"fakeram_256x64": halo, "fakeregfile_64x64": halo}
        allowed = {"fakeram_256x64": tcl_words(settings["macro_orientations"]),
                   "fakeregfile_64x64": tcl_words(settings["macro_orientations"])}
    else:
        halos = {"fakeram_256x64": float(settings["bank_halo"]), "rpc_port": float(settings["partition_halo"])}
        allowed = {"fakeram_256x64": tcl_words(settings["macro_orientations"]),
                   "rpc_port": tcl_words(settings["partition_orientations"])}
    for master, orientations in allowed.items():
        if not set(orientations) <= {"R0", "MY", "MX"} or (master.startswith("fake") and not set(orientations) <= {"R0", "MY"}):
            print(f"check_floorplan: {args.level}: setup.tcl allows {' '.join(orientations)} for {master}")
            check.failures += 1

    placed = not args.floorplan
    if placed:
        check_utilization(check, block, settings)
        check_keepouts(check, block, halos)
    check_orientations(check, block, allowed)
    check_pin_sides(check, block, settings)
    check_routing_layers(check, block, settings)
    if args.level == "rpc_top":
        check_top_arrangement(check, block, settings, placed)
    if placed:
        check_scan(check, block, settings)
    else:
        print(f"check_floorplan: {args.level}: utilization, keep-outs and scan chains: left to the placed check")

    if check.failures:
        print(f"check_floorplan: {args.level}: {check.failures} checks failed")
        sys.exit(1)
    print(f"check_floorplan: {args.level}: every check passed")


if __name__ == "__main__":
    main()
