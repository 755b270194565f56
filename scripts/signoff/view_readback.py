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

CORNERS = {"SS": "slow", "FF": "fast"}
CLOCKS = ("clk", "axi_clk")
OBSTRUCTED = [f"M{layer}" for layer in range(1, 8)]
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
GRID_UM = 0.001
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN",
                "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT",
                "LAYER", "RECT", "OBS"}
# Liberty against flat slack. The model's setup and hold values are scalars
# taken at an ideal input edge, and the stand-in drives the block's pins with
# 10 to 25 ps edges, worth up to 2 ps in the first cell. The nets that cross
# into the block keep only their pin loads in the flat run, because OpenSTA
# does not carry a block SPEF onto a net driven from above, worth up to 2 ps.
# The model's values are rounded to 0.01 ps.
SLACK_BOUND_PS = 5.0
# Insertion against the clock report. The report times the block behind a
# BUFx2 on each clock port and the model behind an ideal edge. The driver's
# delay is added here, but its slower edge into the root buffer is not,
# which measured 4 ps at SS.
INSERTION_BOUND_PS = 8.0
READBACK = re.compile(r"^READBACK (?:slack (\w+) (input|output) (setup|hold) (\S+)|driver (\w+) (\S+)|DONE)$")
SINKS = re.compile(r"^# (slow|fast) (\w+): (\d+) sinks, arrival (\S+) to (\S+) ps$")
MEAN = re.compile(r"^clock_insertion_(\w+)_(slow|fast)_ps (\S+) ")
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
    open_layers = [layer for layer in OBSTRUCTED if edges not in obstructions.get(layer, set())]
    lines.append(f"lef_obstruction {OBSTRUCTED[0]}-{OBSTRUCTED[-1]} whole_block uncovered {open_layers} "
                 f"{'FAIL' if open_layers else 'PASS'}")

    # SUPPLY PINS
    for net, use in SUPPLY.items():
        pin = pins.get(net)
        shapes = pin["shapes"] if pin else set()
        layers = sorted({layer for layer, _ in shapes})
        layout = ports.get(net, (None, set()))[1]
        ok = pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER] and shapes == layout
        lines.append(f"lef_supply_{net} use {pin['use'] if pin else None} layers {layers} straps {len(shapes)} "
                     f"layout {len(layout)} {'PASS' if ok else 'FAIL'}")
    if edges in obstructions.get(SUPPLY_LAYER, set()):
        lines.append(f"# note: the {SUPPLY_LAYER} obstruction covers the whole block, straps included")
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


def time_standin(args, corner, mode, means):
    env = dict(os.environ, VIEW_KIT=str(args.kit), VIEW_CORNER=corner, VIEW_DIR=str(args.views), VIEW_MODE=mode,
               VIEW_NETLIST=str(args.netlist), VIEW_SPEF=str(args.spef), VIEW_STANDIN=str(args.standin),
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
    slacks, drivers = {}, {}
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
    annotation = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", output)
    return slacks, drivers, annotation


def check_timing(args):
    lines = []
    worst = 0.0
    arrivals, means = read_clock_report(args.clock_report)
    for corner in CORNERS:
        liberty, drivers, _ = time_standin(args, corner, "liberty", means)
        flat, _, annotation = time_standin(args, corner, "flat", means)
        if annotation:
            lines.append(f"# {corner} flat: " + ", ".join(f"{count} {kind} drivers" for count, kind in annotation)
                         + " (nets across the block boundary)")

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
        paths = read_tree_paths(args.views / f"operand_gather_{corner}.lib")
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
                [args.views / f"operand_gather_{corner}{kind}" for corner in CORNERS for kind in (".lib", ".model.sdc")]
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
