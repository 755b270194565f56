#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from check_floorplan import FROZEN_DIE_UM, SIDES, read_settings  # noqa: E402

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
CLOCKS = ("clk", "axi_clk")
OBSTRUCTED = [f"M{layer}" for layer in range(1, 9)]
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
GRID_UM = 0.001
# An opening in the obstruction must lie within this distance of a pin on its
# layer, so that the quadrant can't route over the block. It stands above the
# largest clearance that the technology asks around a pin (0.072 um, M4 to M7).
OPENING_BOUND_UM = 0.2
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN",
                "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT",
                "LAYER", "RECT", "OBS"}
# Liberty against flat slack. The model's setup and hold checks are linear
# between the ideal and the driven input edge, and the stand-in's BUFx2
# drives the model's lumped pin capacitance where flat timing drives the RC
# net: under 1 ps in the first cell. Clock-to-output arcs are interpolated
# between seven loads: up to 2 ps. The model's values are rounded to
# 0.01 ps. The bound keeps 2 ps above the sum.
SLACK_BOUND_PS = 5.0
# Insertion against the clock report. The report times the block behind a
# BUFx2 on each clock port and the model behind an ideal edge. The driver's
# delay is added here, but its slower edge into the root buffer is not,
# which measured 4 ps at SS.
INSERTION_BOUND_PS = 8.0
READBACK = re.compile(r"^READBACK (?:slack (\w+) (input|output) (setup|hold) (\S+)|driver (\w+) (\S+)|"
                      r"boundary (\S+) (\S+)((?: (?:pin|port) \S+ (?:input|output|bidirect))*)|"
                      r"unannotated (\S+) (\d+)|DONE)$")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers", re.M)
SPEF_WARNING = re.compile(r"^(?:Warning|Error)\b.*\.spef\b|^(?:Warning|Error) \d+: .*(?:SPEF|spef|parasitic)")
SPEF_PORT = re.compile(r"^\S+ [IOB]\b")
SINKS = re.compile(r"^# (slow|typical|fast) (\w+): (\d+) sinks, arrival (\S+) to (\S+) ps$")
MEAN = re.compile(r"^clock_insertion_(\w+)_(slow|typical|fast)_ps (\S+) ")
DERATE = re.compile(r"^set_timing_derate -late (\S+) -(cell|net)_delay\s*$", re.M)


class CheckError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def snap(values):
    return tuple(round(value / GRID_UM) for value in values)


def read_lef(path):
    size, pins, obstructions = None, {}, {}
    pin, layer, section = None, None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key not in LEF_KEYWORDS:
            raise CheckError(f"{path}:{number}: unparsed LEF line '{line.strip()}'")
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = {"use": None, "shapes": set()}
        elif key == "OBS":
            pin, section = None, "obs"
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            shape = (layer, snap(float(value) for value in words[1:5]))
            if section == "pin":
                pins[pin]["shapes"].add(shape)
            elif section == "obs":
                obstructions.setdefault(layer, set()).add(shape[1])
            else:
                raise CheckError(f"{path}:{number}: RECT outside a PIN or OBS")
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin, section = None, None
    if size is None:
        raise CheckError(f"{path} has no SIZE")
    return size, pins, obstructions


def read_layout(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None:
        raise CheckError(f"{path} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ports = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                corners = (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                           box.xMax() - die.xMin(), box.yMax() - die.yMin())
                shapes.add((box.getTechLayer().getName(), snap(value / dbu for value in corners)))
        ports[clean(bterm.getName())] = (bterm.getSigType(), shapes)
    return (die.dx() / dbu, die.dy() / dbu), ports


def layer_kinds(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    kinds = {}
    for layer in db.getTech().getLayers():
        level = layer.getRoutingLevel() if layer.getType() == "ROUTING" else \
            (layer.getLowerLayer().getRoutingLevel() + 0.5 if layer.getType() == "CUT" and layer.getLowerLayer() else -1)
        kinds[layer.getName()] = (layer.getType(), level, layer.getSpacing() / db.getTech().getDbUnitsPerMicron())
    return kinds


# GEOMETRY
# Rectangles are (x1, y1, x2, y2) on the 1 nm grid. Touching is not overlap.
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def bloat(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def clip(box, edges):
    return (max(box[0], edges[0]), max(box[1], edges[1]), min(box[2], edges[2]), min(box[3], edges[3]))


def edge_path(box, edges):
    """The strip from the nearest die edge to a pin, or None if it spans none.
    The strip runs one grid step into the pin, so that a pin on the edge is
    judged by its face on the edge and not by an empty strip."""
    x1, y1, x2, y2 = box
    strips = [(x1 - edges[0], (edges[0], y1, x1 + 1, y2)), (edges[2] - x2, (x2 - 1, y1, edges[2], y2)),
              (y1 - edges[1], (x1, edges[1], x2, y1 + 1)), (edges[3] - y2, (x1, y2 - 1, x2, edges[3]))]
    distance, strip = min(strips)
    return strip if distance >= 0 else None


def strap_run(box, edges):
    x1, y1, x2, y2 = box
    return (x1, edges[1], x2, edges[3]) if x2 - x1 <= y2 - y1 else (edges[0], y1, edges[2], y2)


def uncovered(edges, rects):
    """Parts of the outline that no rectangle covers, by a sweep in x."""
    xs = sorted({edges[0], edges[2]} | {rect[0] for rect in rects} | {rect[2] for rect in rects})
    xs = [x for x in xs if edges[0] <= x <= edges[2]]
    order = sorted(rects)
    found, index, live = [], 0, []
    for left, right in zip(xs, xs[1:]):
        while index < len(order) and order[index][0] <= left:
            live.append(order[index])
            index += 1
        live = [rect for rect in live if rect[2] > left]
        cursor = edges[1]
        for _, y1, _, y2 in sorted(live, key=lambda rect: rect[1]):
            if y1 > cursor:
                found.append((left, cursor, right, min(y1, edges[3])))
            cursor = max(cursor, y2)
        if cursor < edges[3]:
            found.append((left, cursor, right, edges[3]))
    return [rect for rect in found if rect[0] < rect[2] and rect[1] < rect[3]]


def check_lef(args, settings):
    lines = []
    size, pins, obstructions = read_lef(args.views / "operand_gather.lef")
    die, ports = read_layout(args.db)

    # OUTLINE
    width, height = size
    matches = all(abs(a - b) <= GRID_UM for a, b in zip(size, die)) \
        and all(abs(a - b) <= GRID_UM for a, b in zip(size, FROZEN_DIE_UM))
    lines.append(f"lef_size_um {width:g}x{height:g} die {die[0]:g}x{die[1]:g} "
                 f"fixed {FROZEN_DIE_UM[0]:g}x{FROZEN_DIE_UM[1]:g} {'PASS' if matches else 'FAIL'}")
    edges = snap((0.0, 0.0, width, height))

    # SIGNAL PINS
    signals = {name for name, (kind, _) in ports.items() if kind not in SUPPLY.values()}
    lef_signals = {name for name, pin in pins.items() if pin["use"] not in SUPPLY.values()}
    missing, extra = sorted(signals - lef_signals), sorted(lef_signals - signals)
    lines.append(f"lef_signal_pins {len(lef_signals)} layout {len(signals)} missing {missing[:3]} extra {extra[:3]} "
                 f"{'PASS' if not missing and not extra else 'FAIL'}")
    horizontal_edges = settings["pin_layers_vertical"]
    vertical_edges = settings["pin_layers_horizontal"]
    wrong_side, wrong_layer, moved = [], [], []
    for name in sorted(lef_signals & signals):
        shapes = pins[name]["shapes"]
        wanted = next((edge for prefix, edge in SIDES if name.startswith(prefix)), None)
        for layer, (x1, y1, x2, y2) in shapes:
            side = {x1 == edges[0]: "west", x2 == edges[2]: "east",
                    y1 == edges[1]: "south", y2 == edges[3]: "north"}.get(True)
            if side is None or side != wanted:
                wrong_side.append(f"{name} ({side}, wanted {wanted})")
            allowed = vertical_edges if side in ("west", "east") else horizontal_edges
            if layer not in allowed:
                wrong_layer.append(f"{name} on {layer}")
        if not shapes or shapes != ports[name][1]:
            moved.append(name)
    lines.append(f"lef_pin_sides off_side {len(wrong_side)} {wrong_side[:3]} {'FAIL' if wrong_side else 'PASS'}")
    lines.append(f"lef_pin_layers north_south {'/'.join(horizontal_edges)} west_east {'/'.join(vertical_edges)} "
                 f"other {len(wrong_layer)} {wrong_layer[:3]} {'FAIL' if wrong_layer else 'PASS'}")
    lines.append(f"lef_pin_shapes differ_from_layout {len(moved)} {moved[:3]} {'FAIL' if moved else 'PASS'}")

    # OBSTRUCTIONS
    # Only routing and cut layers, from M1 to the supply layer
    kinds = layer_kinds(args.db)
    wrong = sorted(layer for layer in obstructions if kinds.get(layer, (None,))[0] not in ("ROUTING", "CUT")
                   or kinds[layer][1] > kinds[SUPPLY_LAYER][1])
    lines.append(f"lef_obstruction_layers {len(obstructions)} other_than_routing_or_cut_to_{SUPPLY_LAYER} {wrong} "
                 f"{'FAIL' if wrong or not obstructions else 'PASS'}")

    # Pin shapes clear on their layer, the layer's minimum spacing around
    # them inside the block clear too, and a clear path to the die edge.
    # Every signal pin is judged on all three lines.
    spacing = {layer: snap((value,))[0] for layer, (_, _, value) in kinds.items()}
    covered, blocked, enclosed = [], [], []
    for name, pin in sorted(pins.items()):
        for layer, box in pin["shapes"]:
            rects = obstructions.get(layer, set())
            if any(overlaps(box, rect) for rect in rects):
                covered.append(f"{name} on {layer}")
            if pin["use"] in SUPPLY.values():
                continue
            halo = clip(bloat(box, spacing.get(layer, 0)), edges)
            if any(overlaps(halo, rect) for rect in rects):
                enclosed.append(f"{name} on {layer}")
            path = edge_path(box, edges)
            if path is None or any(overlaps(path, rect) for rect in rects):
                blocked.append(f"{name} on {layer}")
    lines.append(f"lef_pin_clear pins_under_obstruction {len(covered)} {covered[:3]} "
                 f"{'FAIL' if covered else 'PASS'}")
    lines.append(f"lef_pin_spacing signal_pins_without_minimum_spacing {len(enclosed)} {enclosed[:3]} "
                 f"{'FAIL' if enclosed else 'PASS'}")
    lines.append(f"lef_pin_path signal_pins_without_clear_path_to_edge {len(blocked)} {blocked[:3]} "
                 f"{'FAIL' if blocked else 'PASS'}")

    # Everything else obstructed: each opening lies near a pin on its layer,
    # and on the supply layer inside a strap's run to the die edges
    bound = snap((OPENING_BOUND_UM,))[0]
    for layer in OBSTRUCTED + [SUPPLY_LAYER]:
        shapes = [(box, pin["use"]) for pin in pins.values() for shape_layer, box in pin["shapes"]
                  if shape_layer == layer]
        allowed = [clip(bloat(box, bound), edges) if use not in SUPPLY.values() else strap_run(box, edges)
                   for box, use in shapes]
        openings = uncovered(edges, obstructions.get(layer, set()))
        stray = [rect for rect in openings if not any(inside(rect, room) for room in allowed)]
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in openings) * GRID_UM * GRID_UM
        what = "supply_straps" if layer == SUPPLY_LAYER else "pins"
        lines.append(f"lef_obstruction_{layer} {what} {len(shapes)} open_um2 {area:.3f} openings_elsewhere {len(stray)} "
                     f"{[tuple(value * GRID_UM for value in rect) for rect in stray[:2]]} "
                     f"{'FAIL' if stray else 'PASS'}")

    # SUPPLY PINS
    for net, use in SUPPLY.items():
        pin = pins.get(net)
        shapes = pin["shapes"] if pin else set()
        layers = sorted({layer for layer, _ in shapes})
        layout = ports.get(net, (None, set()))[1]
        ok = pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER] and shapes == layout
        lines.append(f"lef_supply_{net} use {pin['use'] if pin else None} layers {layers} straps {len(shapes)} "
                     f"layout {len(layout)} {'PASS' if ok else 'FAIL'}")
    return lines


def read_clock_report(path):
    text = path.read_text()
    if not re.search(r"^clock_report PASS$", text, re.M):
        raise CheckError(f"{path} has no clock_report PASS verdict")
    arrivals, means = {}, {}
    for line in text.splitlines():
        match = SINKS.match(line)
        if match:
            arrivals[(match.group(1), match.group(2))] = (float(match.group(4)), float(match.group(5)))
        match = MEAN.match(line)
        if match:
            means[(match.group(2), match.group(1))] = float(match.group(3))
    wanted = [(corner, clock) for corner in CORNERS.values() for clock in CLOCKS]
    missing = [key for key in wanted if key not in arrivals or key not in means]
    if missing:
        raise CheckError(f"{path} lacks arrivals or insertion for {missing}")
    return arrivals, means


def read_tree_paths(path):
    text = path.read_text()
    found = {}
    for clock in CLOCKS:
        match = re.search(r'\n    pin\("' + clock + r'"\) \{(.*?)\n    \}', text, re.S)
        if not match:
            raise CheckError(f"insertion: {path} has no pin {clock}")
        for side in ("min", "max"):
            value = re.search(r"timing_type : " + side + r"_clock_tree_path;\s*cell_rise\(scalar\) \{\s*"
                              r'values\("([-\d.]+)"\)', match.group(1))
            if not value:
                raise CheckError(f"insertion: {path}: {clock} has no {side}_clock_tree_path rise value")
            found[(clock, side)] = float(value.group(1))
    return found


def write_standin_spef(block_spef, boundary, path):
    # Port nodes move onto the stand-in's pins
    ports, links = {}, {}
    for port, (net, connected) in boundary.items():
        if net == "none" or not connected:
            continue
        nodes = []
        for kind, name, direction in sorted(connected, key=lambda link: link[0] != "port"):
            code = {"input": "I", "output": "O"}.get(direction, "B")
            if kind == "port":
                nodes.append((name, f"*P {name} {code}"))
            else:
                instance, _, pin = name.rpartition("/")
                nodes.append((f"{instance}:{pin}", f"*I {instance}:{pin} {code}"))
        ports[port] = net
        links[port] = nodes

    # Block nets that reach a port, whatever the netlist named them
    renamed, net = {}, None
    with open(block_spef) as source:
        for line in source:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*P ") and net:
                port = clean(line.split()[1])
                if net in renamed or port not in ports:
                    raise CheckError(f"{block_spef}: net {net} reaches port {port}, which the stand-in "
                                     f"{'leaves open' if port not in ports else 'also gives another net'}")
                renamed[net] = ports[port]

    # Names and nets
    moved = set()
    section, resistors, pending = None, 0, []

    def node(token):
        if token.startswith("*"):
            return token
        if token in links:
            return links[token][0][0]
        head, colon, tail = token.rpartition(":")
        if colon and head in renamed:
            return f"{renamed[head]}:{tail}"
        return f"u_gather/{token}"

    with open(block_spef) as source, open(path, "w") as sink:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                section = None if section in ("map", "ports") else section
                sink.write(line)
                continue
            key = words[0]
            if key == "*DESIGN":
                sink.write('*DESIGN "quadrant_standin"\n')
            elif key == "*NAME_MAP":
                section = "map"
                sink.write(line)
            elif key == "*PORTS":
                section = "ports"
            elif section == "ports" and SPEF_PORT.match(line):
                continue
            elif section == "map" and len(words) == 2 and key.startswith("*"):
                sink.write(f"{key} {renamed.get(key, 'u_gather/' + words[1])}\n")
            elif key == "*D_NET":
                section, resistors, pending = "conn", 0, []
                sink.write(line if words[1].startswith("*") else f"*D_NET {renamed.get(words[1], 'u_gather/' + words[1])} "
                           f"{words[2]}\n")
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
                sink.write(line)
            elif key == "*P" and section == "conn":
                port = clean(words[1])
                if port not in links:
                    raise CheckError(f"{block_spef}:{number}: block pin {port} is left open in the stand-in")
                moved.add(port)
                sink.writelines(connection + "\n" for _, connection in links[port])
                pending = [(links[port][0][0], other) for other, _ in links[port][1:]]
            elif key == "*I" and section == "conn":
                sink.write(line)
            elif section == "cap" and len(words) in (3, 4):
                sink.write(" ".join([words[0]] + [node(word) for word in words[1:-1]] + [words[-1]]) + "\n")
            elif section == "res" and len(words) == 4:
                resistors = int(words[0])
                sink.write(" ".join([words[0], node(words[1]), node(words[2]), words[3]]) + "\n")
            elif key == "*END" and section in ("conn", "cap", "res"):
                # Further stand-in pins on a boundary net hang off the port
                # node through 1 mohm, as SPEF gives each pin its own node.
                if pending and section != "res":
                    sink.write("*RES\n")
                for start, end in pending:
                    resistors += 1
                    sink.write(f"{resistors} {start} {end} 0.001\n")
                section, pending = None, []
                sink.write(line)
            elif section is None and key.startswith("*") and not key.startswith("*D_NET"):
                sink.write(line)
            else:
                raise CheckError(f"{block_spef}:{number}: unparsed SPEF line '{line.strip()}'")
    return moved


def time_standin(args, corner, mode, means, spef=None):
    env = dict(os.environ, VIEW_KIT=str(args.kit), VIEW_CORNER=corner, VIEW_DIR=str(args.views), VIEW_MODE=mode,
               VIEW_NETLIST=str(args.netlist), VIEW_SPEF=str(spef or ""), VIEW_STANDIN=str(args.standin),
               VIEW_STANDIN_SDC=str(args.standin_sdc),
               VIEW_INSERTION_CLK=str(means[(CORNERS[corner], "clk")]),
               VIEW_INSERTION_AXI_CLK=str(means[(CORNERS[corner], "axi_clk")]))
    log = args.work / f"{corner}_{mode}.log"
    script = Path(__file__).with_name("view_readback.tcl")
    with log.open("w") as sink:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)],
                                stdout=sink, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
    output = log.read_text()
    if result.returncode != 0 or "READBACK DONE" not in output:
        raise CheckError(f"{corner} {mode} run did not finish, see {log}")
    slacks, drivers, boundary, unannotated = {}, {}, {}, {}
    for line in output.splitlines():
        if not line.startswith("READBACK"):
            continue
        match = READBACK.match(line)
        if not match:
            raise CheckError(f"unparsed line '{line}' in {log}")
        if match.group(1):
            value = match.group(4)
            slacks[match.group(1, 2, 3)] = None if value == "none" else float(value)
        elif match.group(5):
            drivers[match.group(5)] = float(match.group(6))
        elif match.group(7):
            words = match.group(9).split()
            boundary[match.group(7)] = (match.group(8), list(zip(words[0::3], words[1::3], words[2::3])))
        elif match.group(10):
            unannotated[match.group(10)] = int(match.group(11))
    if mode == "liberty":
        # A warning here is most often the early library failing to map onto
        # the late one, which would leave hold on the late arcs.
        warnings = [line for line in output.splitlines() if re.match(r"^(?:Warning|Error)\b", line)]
        if warnings:
            raise CheckError(f"{corner} liberty run: {len(warnings)} warnings, first '{warnings[0]}', see {log}")
    else:
        counts = [int(count) for count, _ in ANNOTATION.findall(output)]
        if len(counts) != 2 or sum(counts) != len(unannotated):
            raise CheckError(f"parasitic annotation report in {log} not read: {counts}, {len(unannotated)} listed")
    return slacks, drivers, boundary, unannotated, output


def check_timing(args):
    lines = []
    worst = 0.0
    arrivals, means = read_clock_report(args.clock_report)
    spef, moved = args.work / "quadrant_standin.spef", None
    for corner in CORNERS:
        paths = read_tree_paths(args.views / f"operand_gather_{corner}.lib")
        liberty, drivers, boundary, _, _ = time_standin(args, corner, "liberty", means)
        if moved is None:
            moved = write_standin_spef(args.spef, boundary, spef)
        flat, _, _, unannotated, output = time_standin(args, corner, "flat", means, spef)

        # PARASITIC COVERAGE
        # Every block net with a load, the boundary nets included, must carry
        # the block's SPEF. Nets of the stand-in alone have none in either run.
        warnings = [line for line in output.splitlines() if SPEF_WARNING.match(line)]
        boundary_drivers = {name for net, connected in boundary.values() for kind, name, direction in connected
                            if (kind, direction) in (("pin", "output"), ("port", "input"))}
        block = sorted(name for name, loads in unannotated.items()
                       if loads and (name.startswith("u_gather/") or name in boundary_drivers))
        unloaded = sum(1 for loads in unannotated.values() if not loads)
        standin = len(unannotated) - len(block) - unloaded
        lines.append(f"flat_parasitics_{corner} boundary_nets {len(moved)} block_nets_without {len(block)} {block[:3]} "
                     f"spef_warnings {len(warnings)} {'FAIL' if block or warnings else 'PASS'}")
        lines.append(f"# {corner} flat: without parasitics {standin} stand-in nets, as in the liberty run, "
                     f"and {unloaded} drivers with no load")

        # SLACK BY PORT GROUP
        for key in sorted(set(liberty) | set(flat)):
            group, direction, side = key
            name = f"slack_{group}_{direction}_{side}_{corner}_ps"
            model, netlist = liberty.get(key), flat.get(key)
            if model is None and netlist is None:
                lines.append(f"# {name}: no timed path in either run, unchecked")
                continue
            if model is None or netlist is None:
                lines.append(f"{name} liberty {model} flat {netlist} one_run_untimed FAIL")
                continue
            difference = model - netlist
            worst = max(worst, abs(difference))
            verdict = "PASS" if abs(difference) <= SLACK_BOUND_PS else "FAIL"
            lines.append(f"{name} liberty {model:.2f} flat {netlist:.2f} difference {difference:+.2f} "
                         f"bound {SLACK_BOUND_PS:g} {verdict}")

        # INSERTION DELAY
        derates = {float(value) for value, _ in DERATE.findall((args.views /
                   f"operand_gather_{corner}.model.sdc").read_text())}
        if len(derates) != 1:
            raise CheckError(f"operand_gather_{corner}.model.sdc has late derates {sorted(derates)}, wanted one")
        derate = derates.pop()
        for clock in CLOCKS:
            if clock not in drivers:
                raise CheckError(f"{corner} liberty run gave no driver delay for {clock}")
            low, high = arrivals[(CORNERS[corner], clock)]
            mean = means[(CORNERS[corner], clock)]
            earliest = derate * (paths[(clock, "min")] + drivers[clock])
            latest = derate * (paths[(clock, "max")] + drivers[clock])
            difference = latest - high
            inside = earliest - INSERTION_BOUND_PS <= mean <= latest + INSERTION_BOUND_PS
            lines.append(f"# {corner} {clock}: tree paths {paths[(clock, 'min')]:.1f} to {paths[(clock, 'max')]:.1f} ps, "
                         f"driver {drivers[clock]:.1f} ps, late derate {derate:g}; report arrival {low} to {high}, "
                         f"mean {mean}")
            lines.append(f"insertion_{clock}_{corner}_latest_ps liberty {latest:.1f} report {high:.1f} "
                         f"difference {difference:+.1f} bound {INSERTION_BOUND_PS:g} "
                         f"{'PASS' if abs(difference) <= INSERTION_BOUND_PS else 'FAIL'}")
            lines.append(f"insertion_{clock}_{corner}_mean_ps report {mean:.1f} liberty_range {earliest:.1f} "
                         f"to {latest:.1f} bound {INSERTION_BOUND_PS:g} {'PASS' if inside else 'FAIL'}")
    lines.append(f"# slack worst difference {worst:.2f} ps, bound {SLACK_BOUND_PS:g}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hand-off views read back as the quadrant reads them.")
    parser.add_argument("--views", type=Path, default=Path("build/operand_gather/views"))
    parser.add_argument("--netlist", type=Path, default=Path("build/operand_gather/7_eco.v"))
    parser.add_argument("--spef", type=Path, default=Path("build/operand_gather/7_eco.spef"))
    parser.add_argument("--db", type=Path, default=Path("build/operand_gather/7_eco.odb"))
    parser.add_argument("--clock-report", type=Path, default=Path("build/operand_gather/reports/own/clock-report.rpt"))
    parser.add_argument("--settings", type=Path, default=Path("flow/scripts/pnr_settings.tcl"))
    parser.add_argument("--standin", type=Path, default=Path("tests/cases/quadrant_standin.v"))
    parser.add_argument("--standin-sdc", type=Path, default=Path("tests/cases/quadrant_standin.sdc"))
    parser.add_argument("--kit", type=Path, default=Path("build/kit/asap7"))
    parser.add_argument("--work", type=Path, default=Path("build/operand_gather/own/view_readback"))
    parser.add_argument("--report", type=Path, default=Path("build/operand_gather/reports/own/view-readback.rpt"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    verdicts = {}
    parts = (("lef", lambda: check_lef(args, read_settings(args.settings))), ("timing", lambda: check_timing(args)))
    for part, run in parts:
        try:
            inputs = [args.views / "operand_gather.lef", args.db, args.settings] if part == "lef" else \
                [args.netlist, args.spef, args.clock_report, args.standin, args.standin_sdc] + \
                [args.views / f"operand_gather_{corner}{kind}" for corner in CORNERS
                 for kind in (".lib", "_early.lib", ".model.sdc")]
            missing = [str(path) for path in inputs if not path.is_file()]
            if missing:
                raise CheckError(f"missing input {', '.join(missing)}")
            found = run()
            lines += found
            verdicts[part] = not any(line.endswith(" FAIL") for line in found) and \
                any(line.endswith(" PASS") for line in found)
        except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            lines.append(f"view_readback_{part} ERROR {error}")
            verdicts[part] = False
        lines.append(f"view_readback_{part} {'PASS' if verdicts[part] else 'FAIL'}")

    lines.append(f"view_readback {'PASS' if all(verdicts.values()) else 'FAIL'}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if all(verdicts.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
