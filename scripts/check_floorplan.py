#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

import odb

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 3.0      # points, for repair growth after the trial outline
ASPECT = 1.5
# Outline fixed at RTL freeze (plan, "Floorplan"): core and die in um
FROZEN_CORE_UM = (217.836, 145.26)
FROZEN_DIE_UM = (222.156, 149.58)
OUTLINE_TOLERANCE_UM = 0.001
ASPECT_TOLERANCE = 0.01
ROW_TOLERANCE_UM = 0.1           # macro edge to core edge, for the track snap
CORE_CHAINS = 15
AXI_CHAINS = 1
SIDES = [                        # port prefix, die edge
    ("req_", "north"),
    ("wb_", "west"),
    ("tile_", "east"),
    ("axi_", "south"),
    ("scan_", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]
ORIENTATIONS = {                 # (half, bank parity): orientation
    ("lo", 0): "MY",
    ("lo", 1): "R0",
    ("hi", 0): "R180",
    ("hi", 1): "MX",
}
SETTINGS = ["core_utilization", "core_aspect", "core_width", "core_height", "macro_master", "macro_halo", "signal_layers",
            "clock_layers", "pin_layers_horizontal", "pin_layers_vertical"]


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1
        return ok


def fail_input(text):
    print(f"check_floorplan: {text}")
    sys.exit(2)


def read_settings(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        fail_input(f"{path} does not set {', '.join(missing)}")
    return values


def number(values, name):
    try:
        return float(values[name][0])
    except (ValueError, IndexError):
        fail_input(f"setting {name} is not a number: {values[name]}")


def read_report(path):
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2:
            values[fields[0]] = fields[1:]
    try:
        return float(values["utilization_pct"][0])
    except (KeyError, ValueError):
        fail_input(f"{path} has no utilization_pct value")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        fail_input(f"{name} is not a metal layer name")
    return int(match.group(1))


def range_top(text):
    match = re.fullmatch(r"M\d+-(M\d+)", text)
    if not match:
        fail_input(f"layer range {text} is not of the form Mn-Mm")
    return layer_number(match.group(1))


def clean(name):
    return name.replace("\\", "")


def driver(net):
    """The instance terminal or port that drives a net."""
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def trace_back(net, through):
    """Follows a net back through cells in `through` (master prefix: input pin) to a port."""
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        master = source.getInst().getMaster().getName()
        pin = next((pin for prefix, pin in through if master.startswith(prefix)), None)
        if pin is None:
            return None
        net = source.getInst().findITerm(pin).getNet()
        if net is None:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Placed design and flow settings against the floorplan and scan targets "
                    "(run under openroad -python)")
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.db, args.report, args.settings, args.limits):
        if not path.is_file():
            fail_input(f"missing {path}")
    settings = read_settings(args.settings)
    reported = read_report(args.report)
    limits = tomllib.loads(args.limits.read_text())
    try:
        top_layer = layer_number(limits["routing"]["top_layer"])
        supply_layer = layer_number(limits["routing"]["top_supply_layer"])
    except KeyError as missing:
        fail_input(f"{args.limits} has no routing.{missing.args[0]}")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.db))
    if db.getChip() is None:
        fail_input(f"{args.db} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    check = Check()

    # OUTLINE AND UTILIZATION
    width = core.dx() / dbu
    height = core.dy() / dbu
    check.item(number(settings, "core_aspect") == ASPECT, f"aspect setting {settings['core_aspect'][0]}")
    check.item(abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
               f"core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}")
    for name, frozen in zip(("core_width", "core_height"), FROZEN_CORE_UM):
        check.item(abs(number(settings, name) - frozen) <= OUTLINE_TOLERANCE_UM,
                   f"{name} setting {settings[name][0]} against {frozen} fixed at freeze")
    check.item(abs(width - FROZEN_CORE_UM[0]) <= OUTLINE_TOLERANCE_UM
               and abs(height - FROZEN_CORE_UM[1]) <= OUTLINE_TOLERANCE_UM,
               f"core {width:.3f} x {height:.3f} um against {FROZEN_CORE_UM[0]} x {FROZEN_CORE_UM[1]} fixed at freeze")
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu
    check.item(abs(die_width - FROZEN_DIE_UM[0]) <= OUTLINE_TOLERANCE_UM
               and abs(die_height - FROZEN_DIE_UM[1]) <= OUTLINE_TOLERANCE_UM,
               f"die {die_width:.3f} x {die_height:.3f} um against {FROZEN_DIE_UM[0]} x {FROZEN_DIE_UM[1]} fixed at freeze")
    check.item(abs(number(settings, "core_utilization") * 100 - UTILIZATION_PCT) < 1e-6,
               f"utilization setting {settings['core_utilization'][0]}")
    cell_area = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER"):
            continue
        cell_area += master.getWidth() * master.getHeight()
        if master.isBlock():
            macros.append(inst)
    utilization = 100.0 * cell_area / (core.dx() * core.dy())
    check.item(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
               f"utilization {utilization:.2f}% against {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE}")
    check.item(abs(utilization - reported) < 0.05, f"reported utilization {reported:.2f}%")

    # MACROS
    macro_master = settings["macro_master"][0]
    halo = number(settings, "macro_halo") * dbu
    rows = {"lo": [], "hi": []}
    problems = {"unnamed": [], "outside": [], "not fixed": [], "off its row": [], "turned": [], "no halo": []}
    for inst in macros:
        name = clean(inst.getName())
        box = inst.getBBox()
        match = re.search(r"g_bank\[(\d+)\]\.u_(lo|hi)\.", name)
        if inst.getMaster().getName() != macro_master or match is None:
            problems["unnamed"].append(name)
            continue
        bank, half = int(match.group(1)), match.group(2)
        rows[half].append((box.xMin(), bank, inst))
        if not (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()):
            problems["outside"].append(name)
        if not inst.isFixed():
            problems["not fixed"].append(name)
        edge = box.yMin() - core.yMin() if half == "lo" else core.yMax() - box.yMax()
        if not 0 <= edge / dbu <= ROW_TOLERANCE_UM:
            problems["off its row"].append(name)
        if inst.getOrient() != ORIENTATIONS[(half, bank % 2)]:
            problems["turned"].append(f"{name} {inst.getOrient()}, wanted {ORIENTATIONS[(half, bank % 2)]}")
        keep_out = inst.getHalo()
        if keep_out is None or min(keep_out.xMin(), keep_out.yMin(), keep_out.xMax(), keep_out.yMax()) < halo:
            problems["no halo"].append(name)
    check.item(len(macros) > 0, f"{len(macros)} {macro_master} macros")
    for problem, names in problems.items():
        check.item(not names, f"macros {problem}: {len(names)} {names[:4]}")
    for half, row in rows.items():
        banks = [bank for _, bank, _ in sorted(row, key=lambda entry: entry[0])]
        check.item(banks == sorted(banks), f"{half} row banks west to east: {banks}")
    columns = {bank: x for x, bank, _ in rows["lo"]}
    check.item(all(columns.get(bank) == x for x, bank, _ in rows["hi"]), "hi macros above their lo macros")

    # KEEP-OUTS
    expanded = []
    for inst in macros:
        box = inst.getBBox()
        expanded.append((box.xMin() - halo + 1, box.yMin() - halo + 1, box.xMax() + halo - 1, box.yMax() + halo - 1))
    crossing = 0
    for row in block.getRows():
        box = row.getBBox()
        for x1, y1, x2, y2 in expanded:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                crossing += 1
    check.item(crossing == 0, f"rows inside a macro halo: {crossing}")
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    channels = len(rows["lo"]) // 2 + len(rows["hi"]) // 2
    check.item(len(soft) >= channels, f"{len(soft)} soft blockages for {channels} channel mouths")

    # PINS AND LAYERS
    horizontal = settings["pin_layers_horizontal"]
    vertical = settings["pin_layers_vertical"]
    check.item(all(layer_number(layer) <= top_layer for layer in horizontal + vertical),
               f"pin layer settings {horizontal + vertical} up to M{top_layer}")
    check.item(range_top(settings["signal_layers"][0]) <= top_layer,
               f"signal routing setting {settings['signal_layers'][0]}")
    check.item(range_top(settings["clock_layers"][0]) <= top_layer,
               f"clock routing setting {settings['clock_layers'][0]}")
    wrong_side, wrong_layer, unplaced = [], [], []
    for bterm in block.getBTerms():
        name = clean(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        box = pins[0].getBoxes()[0]
        side = {box.xMin() == die.xMin(): "west", box.xMax() == die.xMax(): "east",
                box.yMin() == die.yMin(): "south", box.yMax() == die.yMax(): "north"}.get(True)
        wanted = next((edge for prefix, edge in SIDES if name.startswith(prefix)), None)
        if side is None or side != wanted:
            wrong_side.append(f"{name} ({side}, wanted {wanted})")
        layer = box.getTechLayer().getName()
        allowed = horizontal if side in ("west", "east") else vertical
        if layer not in allowed or layer_number(layer) > top_layer:
            wrong_layer.append(f"{name} on {layer}")
    check.item(not unplaced, f"unplaced ports: {unplaced[:5]}")
    check.item(not wrong_side, f"ports off their side: {wrong_side[:5]}")
    check.item(not wrong_layer, f"signal ports on other layers: {wrong_layer[:5]}")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if not check.item(net is not None and net.isSpecial(), f"{net_name} is a special net"):
            continue
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        check.item(pin_layers == {f"M{supply_layer}"}, f"{net_name} block pins on {sorted(pin_layers)}")
        wire_layers = {box.getTechLayer().getName() for wire in net.getSWires()
                       for box in wire.getWires() if not box.isVia()}
        check.item({f"M{supply_layer - 1}", f"M{supply_layer}"} <= wire_layers,
                   f"{net_name} mesh on M{supply_layer - 1} and M{supply_layer}")

    # SCAN
    buffers = [("BUF", "A"), ("HB", "A")]
    clocks = {"clk": 0, "axi_clk": 0}
    plain, unclocked, unscanned, gates = [], [], [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            enable = inst.findITerm("SE").getNet()
            if enable is None or trace_back(enable, buffers) != "scan_en":
                gates.append(clean(inst.getName()))
            continue
        if not master.startswith(("DFF", "SDF", "DHL", "DLL")):
            continue
        if not master.startswith("SDF"):
            plain.append(clean(inst.getName()))
            continue
        enable = inst.findITerm("SE").getNet()
        if enable is None or trace_back(enable, buffers) != "scan_en":
            unscanned.append(clean(inst.getName()))
        clock_net = inst.findITerm("CLK").getNet()
        root = trace_back(clock_net, buffers + [("ICG", "CLK")]) if clock_net else None
        if root in clocks:
            clocks[root] += 1
        else:
            unclocked.append(clean(inst.getName()))
    check.item(not plain, f"flops without scan: {len(plain)} {plain[:3]}")
    check.item(not unscanned, f"scan flops with SE off scan_en: {len(unscanned)} {unscanned[:3]}")
    check.item(not gates, f"clock gates with SE off scan_en: {len(gates)} {gates[:3]}")
    check.item(not unclocked, f"scan flops on neither clock: {len(unclocked)} {unclocked[:3]}")
    ports = {clean(bterm.getName()) for bterm in block.getBTerms()}
    chains = CORE_CHAINS + AXI_CHAINS
    check.item(all(f"scan_{way}[{index}]" in ports for way in ("in", "out") for index in range(chains))
               and "scan_en" in ports, f"scan ports for {chains} chains")
    longest = math.ceil(clocks["clk"] / CORE_CHAINS)
    check.item(clocks["clk"] > 0 and clocks["axi_clk"] > 0,
               f"scan flops: clk {clocks['clk']} in {CORE_CHAINS} chains of up to {longest}, "
               f"axi_clk {clocks['axi_clk']} in {AXI_CHAINS}")

    print(f"check_floorplan: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
