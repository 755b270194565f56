#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

SHARE_LIMIT_PCT = 1.5
REACH_LIMIT_UM = 20.0
AXI_REACH_LIMIT_UM = 20.0
AXI_PIN_REACH_UM = 30.0
TIE_FANOUT = 30
GATE_TYPES = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22", "xor2", "xnor2", "ao22")
FLOP_CLOCKS = {"flop": "clk", "axiflop": "axi_clk"}
TYPES = GATE_TYPES + tuple(FLOP_CLOCKS) + ("tie",)
KINDS = ("standard", "large")
ORIENTS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
SPARE_NAME = re.compile(r"^spare_(i\d+)_([a-z0-9]+)_(\d+)$")
REGISTER = re.compile(r"^SDFH")
COUNTED_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_PORTS = {"clk", "axi_clk"}
NO_CLOCK = "-"
AXI_CLOCK = "axi_clk"
AXI_REGISTER_PREFIX = "u_axi_lite_regs."
AXI_PORT_PREFIX = "axi_"
AXI_CHAIN = 15
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
TRACE_DEPTH = 64
LISTED = 20
# The flow fixes spares as FIRM, which DEF writes as FIXED like LOCKED.
FIXED_STATUSES = {"FIXED", "FIRM", "LOCKED"}


class CheckError(Exception):
    pass


def read_plan(path):
    if not path.is_file():
        raise CheckError(f"missing plan {path}")
    plan = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 9:
                raise ValueError(f"{len(fields)} fields, 9 expected")
            island, kind, reach, name, master, x, y, orient, clock = fields
            match = SPARE_NAME.match(name)
            if not match or match.group(1) != island or match.group(2) not in TYPES:
                raise ValueError(f"instance name {name} does not fit island {island}")
            if kind not in KINDS or orient not in ORIENTS:
                raise ValueError(f"kind {kind} or orientation {orient} unknown")
            if name in plan:
                raise ValueError(f"{name} planned twice")
            cell_type = match.group(2)
            if cell_type in FLOP_CLOCKS:
                if clock == NO_CLOCK:
                    raise ValueError(f"flop {name} has no clock")
                if clock not in CLOCK_PORTS:
                    raise ValueError(f"clock {clock} of {name} unknown")
                if clock != FLOP_CLOCKS[cell_type]:
                    raise ValueError(f"{name} is a {cell_type} spare, which is on {FLOP_CLOCKS[cell_type]}, "
                                     f"not {clock}")
                if not REGISTER.match(master):
                    raise ValueError(f"flop {name} is a {master}")
            elif clock != NO_CLOCK:
                raise ValueError(f"{name} is no flop but has clock {clock}")
            float(reach)
            plan[name] = {"island": island, "kind": kind, "type": cell_type, "master": master,
                          "x": float(x), "y": float(y), "orient": orient, "clock": clock}
        except ValueError as error:
            raise CheckError(f"unreadable plan line {path}:{number} ({error})")
    if not plan:
        raise CheckError(f"plan {path} lists no spare cell")
    return plan


def inputs(inst):
    return [term for term in inst.getITerms() if term.isInputSignal()]


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def port_names(net):
    return {port.getName() for port in net.getBTerms()}


class Tracer:
    """Follows nets back to their source through buffers, inverters and clock gates."""

    def __init__(self):
        self.memo = {}
        self.chains = {}

    def reaches(self, net, ports, chain=False, depth=0):
        if net is None or depth > TRACE_DEPTH:
            return False
        key = (net.getId(), frozenset(ports), chain)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = False
        found = False
        if port_names(net) & ports:
            found = True
        elif chain and any(name.startswith("scan_in") for name in port_names(net)):
            found = True
        else:
            source = driver(net)
            if source is not None:
                inst = source.getInst()
                if chain and REGISTER.match(inst.getMaster().getName()) and source.getMTerm().getName() == "QN":
                    found = True
                else:
                    pins = inputs(inst)
                    clocks = [term for term in pins if term.getSigType() == "CLOCK"]
                    if len(clocks) == 1 and not chain:
                        pins = clocks
                    if len(pins) == 1:
                        found = self.reaches(pins[0].getNet(), ports, chain, depth + 1)
        self.memo[key] = found
        return found

    def is_clock(self, net):
        return self.reaches(net, CLOCK_PORTS)

    def clock_of(self, net):
        ports = [port for port in sorted(CLOCK_PORTS) if self.reaches(net, {port})]
        return ports[0] if len(ports) == 1 else None

    # Walks back along the chain, from a register's QN on to its own SI,
    # until a scan_in port. The chains are some hundred flops long, far past
    # the depth limit of the recursion above, so this one is a loop.
    def chain_of(self, net):
        path = []
        seen = set()
        chain = None
        while net is not None and net.getId() not in seen:
            if net.getId() in self.chains:
                chain = self.chains[net.getId()]
                break
            seen.add(net.getId())
            path.append(net.getId())
            ports = [SCAN_IN.match(name) for name in port_names(net)]
            ports = [match for match in ports if match]
            if ports:
                chain = int(ports[0].group(1))
                break
            source = driver(net)
            if source is None:
                break
            inst = source.getInst()
            if REGISTER.match(inst.getMaster().getName()) and source.getMTerm().getName() == "QN":
                term = inst.findITerm("SI")
            else:
                pins = inputs(inst)
                if len(pins) != 1:
                    break
                term = pins[0]
            net = term.getNet()
        for net_id in path:
            self.chains[net_id] = chain
        return chain

    def is_scan_enable(self, net):
        return self.reaches(net, {SCAN_ENABLE_PORT})

    def is_chain_source(self, net):
        return self.reaches(net, set(), chain=True)

    # A QN net belongs to the chain when every load is an SI, a buffer that
    # carries the chain on, or the scan_out gate (its other input on scan_en).
    def is_chain_load(self, net, depth=0):
        if net is None or depth > TRACE_DEPTH:
            return False
        ports = port_names(net)
        if any(not name.startswith("scan_out") for name in ports):
            return False
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if not loads and not ports:
            return False
        for term in loads:
            inst = term.getInst()
            if REGISTER.match(inst.getMaster().getName()):
                if term.getMTerm().getName() != "SI":
                    return False
                continue
            others = [pin for pin in inputs(inst) if pin.getNet() is None or pin.getNet().getId() != net.getId()]
            if any(not self.is_scan_enable(pin.getNet()) for pin in others):
                return False
            outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
            if len(outputs) != 1 or not self.is_chain_load(outputs[0].getNet(), depth + 1):
                return False
        return True


def tie_island(net, spares):
    """The island of the spare tie cell that drives a net, or None."""
    if net is None:
        return None
    source = driver(net)
    if source is None:
        return None
    inst = source.getInst()
    entry = spares.get(inst.getName())
    if entry is None or entry["type"] != "tie" or not inst.getMaster().getName().startswith("TIELO"):
        return None
    return entry["island"]


def check(args, lines):
    failed = False

    def figure(name, value, limit, passed, style="{}"):
        nonlocal failed
        failed |= not passed
        lines.append(f"{name} {style.format(value)} {limit} {'PASS' if passed else 'FAIL'}")

    def listing(label, entries):
        for entry in entries[:LISTED]:
            lines.append(f"# {label} {entry}")
        if len(entries) > LISTED:
            lines.append(f"# {label}: {len(entries) - LISTED} more")

    plan = read_plan(args.plan)
    if not args.db.is_file():
        raise CheckError(f"missing database {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.db))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or len(block.getInsts()) == 0:
        raise CheckError(f"{args.db} holds no placed design")
    dbu = block.getDbUnitsPerMicron()

    # PLACES
    found = {}
    unplanned = []
    for inst in block.getInsts():
        name = inst.getName()
        if name in plan:
            found[name] = inst
        elif name.startswith("spare_"):
            unplanned.append(name)
    missing = sorted(set(plan) - set(found))
    off_plan = {}
    for name, inst in found.items():
        entry = plan[name]
        faults = []
        if inst.getMaster().getName() != entry["master"]:
            faults.append(f"master {inst.getMaster().getName()}")
        x, y = inst.getLocation()
        if (x, y) != (round(entry["x"] * dbu), round(entry["y"] * dbu)):
            faults.append(f"at {x / dbu:.3f} {y / dbu:.3f}")
        if inst.getOrient() != entry["orient"]:
            faults.append(f"orientation {inst.getOrient()}")
        if inst.getPlacementStatus() not in FIXED_STATUSES:
            faults.append(f"status {inst.getPlacementStatus()}")
        if faults:
            off_plan[name] = faults

    # USE
    # A spare with a pin on any net outside the spare tie, chain, clock and
    # scan_en nets has been taken by a metal change. It keeps its place, but
    # its pins are not judged, since the change owns them now. An input on a
    # tie net is never a use, so that a tied clock or scan enable is caught.
    tracer = Tracer()
    flop_nets = {"CLK": tracer.is_clock, "SE": tracer.is_scan_enable,
                 "SI": tracer.is_chain_source, "QN": tracer.is_chain_load}
    used = {}
    for name, inst in found.items():
        entry = plan[name]
        if entry["type"] == "tie":
            continue
        taken = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or term.getSigType() in ("POWER", "GROUND"):
                continue
            pin = term.getMTerm().getName()
            if term.isInputSignal() and tie_island(net, plan) is not None:
                continue
            if entry["type"] in FLOP_CLOCKS and pin in flop_nets and flop_nets[pin](net):
                continue
            taken.append(f"{pin} on {net.getName()}")
        if taken:
            used[name] = taken

    # CLOCKS
    # Used flops are judged too, because the plan counts every flop on its
    # clock whether a change has taken it or not.
    clocks = {}
    for name, inst in found.items():
        if plan[name]["type"] in FLOP_CLOCKS:
            net = inst.findITerm("CLK").getNet()
            clocks[name] = (tracer.clock_of(net) if net is not None else None) or "none"

    # INVENTORY
    if args.inventory:
        rows = ["island\tinstance\tcell\tx_um\ty_um\torient\tstate\tclock"]
        for name in sorted(found, key=lambda name: (plan[name]["island"], name)):
            inst = found[name]
            x, y = inst.getLocation()
            rows.append(f"{plan[name]['island']}\t{name}\t{inst.getMaster().getName()}\t{x / dbu:.3f}\t"
                        f"{y / dbu:.3f}\t{inst.getOrient()}\t{'used' if name in used else 'free'}\t"
                        f"{clocks.get(name, NO_CLOCK)}")
        args.inventory.parent.mkdir(parents=True, exist_ok=True)
        args.inventory.write_text("\n".join(rows) + "\n")

    # COUNTS
    planned_type = Counter(entry["type"] for entry in plan.values())
    present_type = Counter(plan[name]["type"] for name in found)
    used_type = Counter(plan[name]["type"] for name in used)
    islands = defaultdict(list)
    for name, entry in plan.items():
        islands[entry["island"]].append(name)

    listed_types = [kind for kind in TYPES if planned_type[kind] or present_type[kind]]
    lines.append("# type planned present used")
    for kind in listed_types:
        lines.append(f"# {kind} {planned_type[kind]} {present_type[kind]} {used_type[kind]}")

    # An island is complete with a clk flop and one gate of every type that
    # the plan places anywhere, so that a type dropped from the plan (xnor2)
    # does not leave every island short.
    planned_gates = set(GATE_TYPES) & set(planned_type)
    complete = {}
    axi_islands = {}
    planned_complete = 0
    lines.append("# island kind planned present used clk_flops axi_clk_flops complete centre_x_um centre_y_um")
    for island, names in sorted(islands.items()):
        types = {plan[name]["type"] for name in names}
        planned_complete += "flop" in types and planned_gates <= types
        placed = [name for name in names if name in found and name not in off_plan]
        placed_types = {plan[name]["type"] for name in placed}
        boxes = [found[name].getBBox() for name in placed]
        centre = None
        if boxes:
            centre = ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu,
                      (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu)
        if "flop" in placed_types and planned_gates <= placed_types:
            complete[island] = centre
        flop_clocks = Counter(clocks[name] for name in placed if name in clocks)
        if flop_clocks[AXI_CLOCK]:
            axi_islands[island] = centre
        present = sum(name in found for name in names)
        where = f"{centre[0]:.2f} {centre[1]:.2f}" if centre else "- -"
        lines.append(f"# {island} {plan[names[0]]['kind']} {len(names)} {present} "
                     f"{sum(name in used for name in names)} {flop_clocks['clk']} {flop_clocks[AXI_CLOCK]} "
                     f"{'yes' if island in complete else 'no'} {where}")

    listing("missing", [f"{name} ({plan[name]['master']})" for name in missing])
    listing("off plan", [f"{name}: {', '.join(faults)}" for name, faults in sorted(off_plan.items())])
    listing("not in the plan", sorted(unplanned))
    listing("used", [f"{name}: {', '.join(taken)}" for name, taken in sorted(used.items())])

    present_islands = sum(any(name in found for name in names) for names in islands.values())
    figure("spare_islands", present_islands, len(islands), present_islands == len(islands))
    figure("spare_islands_complete", len(complete), planned_complete, len(complete) >= planned_complete)
    figure("spare_cells", len(found), len(plan), len(found) == len(plan))
    for kind in listed_types:
        figure(f"spare_{kind}_cells", present_type[kind], planned_type[kind], present_type[kind] == planned_type[kind])
    figure("spare_cells_missing", len(missing), 0, not missing)
    figure("spare_cells_off_plan", len(off_plan), 0, not off_plan)
    figure("spare_cells_unplanned", len(unplanned), 0, not unplanned)
    lines.append(f"# {len(used)} spare cells used by a metal change")

    # TIE-OFF
    tie_faults = []
    flop_faults = []
    chain_faults = []
    for name, inst in sorted(found.items()):
        entry = plan[name]
        if name in used or entry["type"] == "tie":
            continue
        for term in inst.getITerms():
            pin = term.getMTerm().getName()
            if not term.isInputSignal() or (entry["type"] in FLOP_CLOCKS and pin != "D"):
                continue
            island = tie_island(term.getNet(), plan)
            if island != entry["island"]:
                net = term.getNet()
                tie_faults.append(f"{name}/{pin} on {net.getName() if net else 'no net'}"
                                  + (f" (tie of {island})" if island else ""))
        if entry["type"] not in FLOP_CLOCKS:
            continue
        enable = inst.findITerm("SE").getNet()
        serial_in, state = inst.findITerm("SI").getNet(), inst.findITerm("QN").getNet()
        if enable is None or not tracer.is_scan_enable(enable):
            flop_faults.append(f"{name}/SE not on {SCAN_ENABLE_PORT}")
        if args.before_stitch:
            continue
        if serial_in is None or (state is not None and serial_in.getId() == state.getId()):
            flop_faults.append(f"{name}/SI not stitched")
            continue
        chain = tracer.chain_of(serial_in)
        if chain is None:
            chain_faults.append(f"{name}/SI traces back to no scan_in port")
        elif entry["type"] == "axiflop" and chain != AXI_CHAIN:
            chain_faults.append(f"{name} in chain {chain}, chain {AXI_CHAIN} expected for axi_clk")
        elif entry["type"] == "flop" and not 0 <= chain < AXI_CHAIN:
            chain_faults.append(f"{name} in chain {chain}, chains 0 to {AXI_CHAIN - 1} expected for clk")

    fanout = {}
    for name, inst in found.items():
        if plan[name]["type"] != "tie":
            continue
        net = inst.findITerm("L").getNet() if inst.findITerm("L") else None
        fanout[name] = sum(term.isInputSignal() for term in net.getITerms()) if net else 0
    listing("tie-off", tie_faults)
    listing("flop", flop_faults)
    listing("chain", chain_faults)
    listing("fanout", [f"{name} drives {count} inputs" for name, count in sorted(fanout.items()) if count > TIE_FANOUT])
    if args.before_stitch:
        lines.append("# chains not stitched yet, SI and chain membership not judged")
    figure("spare_tie_faults", len(tie_faults), 0, not tie_faults)
    figure("spare_tie_fanout_max", max(fanout.values(), default=0), TIE_FANOUT,
           max(fanout.values(), default=0) <= TIE_FANOUT)
    figure("spare_flop_faults", len(flop_faults), 0, not flop_faults)
    if not args.before_stitch:
        figure("spare_flop_chain_faults", len(chain_faults), 0, not chain_faults)

    # FLOP CLOCKS
    clock_faults = []
    for name, clock in sorted(clocks.items()):
        expected = plan[name]["clock"]
        if clock != expected:
            reached = f"reaches {clock}" if clock != "none" else "reaches no clock port"
            clock_faults.append(f"{name}/CLK {reached}, planned on {expected}")
    planned_clock = Counter(entry["clock"] for entry in plan.values() if entry["type"] in FLOP_CLOCKS)
    present_clock = Counter(clocks.values())
    listing("clock", clock_faults)
    for clock in sorted(CLOCK_PORTS):
        figure(f"spare_{clock}_flops", present_clock[clock], planned_clock[clock],
               present_clock[clock] == planned_clock[clock])
    figure("spare_flop_clock_faults", len(clock_faults), 0, not clock_faults)

    # AREA SHARE
    spare_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in COUNTED_TYPES or PHYSICAL.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        if inst.getName() in found:
            spare_area += area
    if cell_area == 0:
        raise CheckError(f"no standard cell found in {args.db}")
    lines.append(f"# spare area {spare_area / dbu / dbu:.1f} um2 of {cell_area / dbu / dbu:.1f} um2 in standard cells")
    share = 100.0 * spare_area / cell_area
    figure("spare_area_share_pct", share, SHARE_LIMIT_PCT, share >= SHARE_LIMIT_PCT, "{:.2f}")

    # REACH
    centres = list(complete.values())
    reach = []
    for inst in block.getInsts():
        if not REGISTER.match(inst.getMaster().getName()) or inst.getName().startswith("spare_"):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        reach.append((distance, inst.getName(), x, y))
    if not reach:
        raise CheckError(f"no functional register found in {args.db}")
    reach.sort(reverse=True)
    beyond = sum(distance > REACH_LIMIT_UM for distance, *_ in reach)
    lines.append(f"# {len(reach)} functional registers, {beyond} beyond {REACH_LIMIT_UM} um of a complete island")
    for distance, name, x, y in reach[:5]:
        lines.append(f"# {distance:.2f} um {name} at {x:.2f} {y:.2f}")
    figure("spare_reach_max_um", reach[0][0], REACH_LIMIT_UM, reach[0][0] <= REACH_LIMIT_UM, "{:.2f}")
    figure("spare_registers_beyond_reach", beyond, 0, beyond == 0)

    # AXI REACH
    # A register whose clock cannot be traced is measured all the same, so
    # that a broken trace cannot shorten the list.
    axi_reach = []
    core_clock = 0
    untraced = 0
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(AXI_REGISTER_PREFIX) or not REGISTER.match(inst.getMaster().getName()):
            continue
        net = inst.findITerm("CLK").getNet()
        clock = tracer.clock_of(net) if net is not None else None
        if clock is not None and clock != AXI_CLOCK:
            core_clock += 1
            continue
        untraced += clock is None
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
        distance, island = min(((abs(x - cx) + abs(y - cy), island) for island, (cx, cy) in axi_islands.items()),
                               default=(float("inf"), "-"))
        axi_reach.append((distance, name, island))
    if not axi_reach:
        raise CheckError(f"no AXI register on {AXI_CLOCK} found in {args.db}")
    axi_reach.sort(reverse=True)
    beyond = sum(distance > AXI_REACH_LIMIT_UM for distance, *_ in axi_reach)
    lines.append(f"# {len(axi_reach)} AXI registers on {AXI_CLOCK}, {beyond} beyond {AXI_REACH_LIMIT_UM} um "
                 f"of an island with an {AXI_CLOCK} spare flop, {len(axi_islands)} such islands")
    if core_clock or untraced:
        lines.append(f"# {AXI_REGISTER_PREFIX[:-1]} registers: {core_clock} on another clock and left out, "
                     f"{untraced} on no traced clock and measured")
    for distance, name, island in axi_reach[:3]:
        lines.append(f"# {distance:.2f} um {name} from {island}")
    figure("spare_axi_reach_max_um", axi_reach[0][0], AXI_REACH_LIMIT_UM, axi_reach[0][0] <= AXI_REACH_LIMIT_UM,
           "{:.2f}")
    figure("spare_axi_registers_beyond_reach", beyond, 0, beyond == 0)

    # AXI PIN REACH
    buffers = []
    for name, inst in found.items():
        if plan[name]["type"] == "buf" and name not in off_plan:
            box = inst.getBBox()
            buffers.append((name, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    pin_reach = []
    for port in block.getBTerms():
        name = port.getName()
        if not name.startswith(AXI_PORT_PREFIX) or name == AXI_CLOCK or port.getIoType() != "INPUT":
            continue
        boxes = [pin.getBBox() for pin in port.getBPins()]
        if not boxes:
            raise CheckError(f"port {name} has no pin")
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu
        distance, nearest = min(((abs(x - bx) + abs(y - by), buffer) for buffer, bx, by in buffers),
                                default=(float("inf"), "-"))
        pin_reach.append((distance, name, x, y, nearest))
    if not pin_reach:
        raise CheckError(f"no AXI input port found in {args.db}")
    pin_reach.sort(reverse=True)
    beyond = sum(distance > AXI_PIN_REACH_UM for distance, *_ in pin_reach)
    lines.append(f"# {len(pin_reach)} AXI input pins, {beyond} beyond {AXI_PIN_REACH_UM} um of a spare buffer")
    for distance, name, x, y, nearest in pin_reach[:3]:
        lines.append(f"# {distance:.2f} um pin {name} at {x:.2f} {y:.2f} from {nearest}")
    figure("spare_axi_pin_reach_max_um", pin_reach[0][0], AXI_PIN_REACH_UM, pin_reach[0][0] <= AXI_PIN_REACH_UM,
           "{:.2f}")
    figure("spare_axi_pins_beyond_reach", beyond, 0, beyond == 0)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a database against their plan.")
    parser.add_argument("--db", type=Path, default=Path("build/operand_gather/7_eco.odb"))
    parser.add_argument("--plan", type=Path, default=Path("flow/spares/islands.txt"))
    parser.add_argument("--report", type=Path, default=Path("build/operand_gather/reports/own/spare-check.rpt"))
    parser.add_argument("--before-stitch", action="store_true",
                        help="the scan chains are not stitched yet, so SI still loops to QN")
    parser.add_argument("--inventory", type=Path, help="spare inventory for the hand-off, one line a cell")
    args = parser.parse_args()

    args.report.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    try:
        failed = check(args, lines)
    except CheckError as error:
        lines.append(f"spare_check ERROR {error}")
        failed = True
    lines.append(f"spare_check {'FAIL' if failed else 'PASS'}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
