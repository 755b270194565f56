import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

SCRIPTS = Path(__file__).resolve().parent
WOP_OPCODE_MASK = 0x1F
WOP_PATH, WOP_X, WOP_Y, WOP_RECT = 0x00, 0x04, 0x05, 0x0E

output = os.path.splitext(os.environ["PNR_OUTPUT"])[0]
stage = os.path.basename(output)
reports = Path(os.environ["PNR_REPORTS"])
change_file = os.environ["METAL_ECO"]
report_file = reports / f"{stage}_metal_eco.rpt"
report_lines = [f"# Metal ECO {stage} from {change_file}"]

# The session object must outlive every command.
tech = Tech()
design = Design(tech)


def report(line):
    print(line, flush=True)
    report_lines.append(line)


def write_report():
    report_file.write_text("\n".join(report_lines) + "\n")


def fail(message):
    report(f"metal eco FAIL: {message}")
    write_report()
    sys.exit(1)


# evalTclString hands a Tcl error back as its result, so every command runs under catch.
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} metal_eco_result")
    result = design.evalTclString("set metal_eco_result")
    if status != "0":
        fail(f"{command.split()[0]}: {result}")
    return result


# SESSION
# load_corners.tcl reads the libraries and the SDC, so that the global router
# knows the clock nets and gives them their own layers.
tcl("set ::clock_tree_built 1")
tcl(f"source {SCRIPTS}/load_corners.tcl")
block = design.getBlock()
layers = {layer.getId(): layer for layer in block.getTech().getLayers()}


def pin_sets():
    sets = {}
    for net in block.getNets():
        pins = {f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms()}
        pins.update(term.getName() for term in net.getBTerms())
        sets[net.getName()] = pins
    return sets


def placement():
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                             inst.getPlacementStatus()) for inst in block.getInsts()}


# CHANGE
pins_before = pin_sets()
places_before = placement()
tcl(f"source {SCRIPTS}/metal_eco.tcl")
tcl(f"source {change_file}")
pins_after = pin_sets()
places_after = placement()

changed = [name for name in places_before.keys() | places_after.keys()
           if places_before.get(name) != places_after.get(name)]
if changed:
    fail(f"{len(changed)} instances made, removed, moved or swapped, first {sorted(changed)[:5]}")
removed = sorted(pins_before.keys() - pins_after.keys())
if removed:
    fail(f"nets removed: {' '.join(removed[:10])}")

touched = sorted(name for name, pins in pins_after.items() if pins != pins_before.get(name))
if not touched:
    fail("the change file leaves every net as it was")
report(f"instances unchanged: {len(places_after)}")
report(f"touched nets: {len(touched)}")
for name in touched:
    net = block.findNet(name)
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        fail(f"{name} is a supply or special net")
    before = pins_before.get(name, set())
    after = pins_after[name]
    gone = " ".join(f"-{pin}" for pin in sorted(before - after))
    new = " ".join(f"+{pin}" for pin in sorted(after - before))
    report(f"  {name} ({len(after)} pins): {gone} {new}".rstrip())


# HELD NETS
# The detailed router reads a special net's special wires as fixed shapes and
# routes only the regular nets. Every net that is not touched is made special
# for the route, with a copy of its wire as special wires. Its own wire is
# detached meanwhile, because the router removes the wire of every net it
# finds one on, and its guides are taken off, because the router reads the
# guides of special nets too and stops on them. Both are put back after the
# route.
def direction(x1, y1, x2, y2):
    dx, dy = x2 - x1, y2 - y1
    if dy % 2 == 0 and (dy <= dx or dx % 2):
        return odb.dbSBox.HORIZONTAL
    if dx % 2 == 0:
        return odb.dbSBox.VERTICAL
    fail(f"shape ({x1} {y1}) ({x2} {y2}) is odd in both directions")


# A shape type other than NONE keeps the router from extending the ends.
def add_box(swire, layer, x1, y1, x2, y2):
    odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "COREWIRE", direction(x1, y1, x2, y2))


# The path iterator gives segments and vias but not the router's patches. A
# patch is written as a path of one point followed by its rectangle relative
# to that point, which is decoded here.
def copy_wire(net, wire):
    swire = odb.dbSWire.create(net, "ROUTED")
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                odb.dbSBox.create(swire, item.getTechVia() or item.getVia(), x, y, "COREWIRE")
            else:
                add_box(swire, shape.layer, item.xMin(), item.yMin(), item.xMax(), item.yMax())
    opcodes = [wire.getOpcode(index) & WOP_OPCODE_MASK for index in range(wire.length())]
    for index, opcode in enumerate(opcodes):
        if opcode != WOP_RECT:
            continue
        if index < 3 or opcodes[index - 3:index] != [WOP_PATH, WOP_X, WOP_Y]:
            fail(f"{net.getName()}: patch at {index} does not follow a path of one point")
        layer = layers[wire.getData(index - 3)]
        x, y = wire.getData(index - 2), wire.getData(index - 1)
        x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
        add_box(swire, layer, x + x1, y + y1, x + x2, y + y2)
    return swire


for name in touched:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)

held = []
boxes = 0
touched_names = set(touched)
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched_names:
        continue
    if net.getSWires():
        fail(f"{net.getName()} has special wires but is no special net")
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        guides.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                       guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()))
    net.clearGuides()
    net.setSpecial()
    wire = net.getWire()
    swire = None
    if wire is not None:
        swire = copy_wire(net, wire)
        boxes += len(swire.getWires())
        wire.detach()
    held.append((net, wire, swire, guides))
report(f"held nets: {len(held)}, {boxes} shapes as special wires for the route")


# PIN ACCESS
# The release database keeps the access points of its first route next to
# cells without any (index -1), such as those that took another flavour in
# 7_eco. With such a mix the router fails as it writes its access points back
# (bad_alloc in dbITerm::setAccessPoint), so the whole catalog is cleared and
# the router computes it again. No shape changes.
slots = max(inst.getPinAccessIdx() for inst in block.getInsts()) + 1
masters = {}
for inst in block.getInsts():
    masters[inst.getMaster().getName()] = inst.getMaster()
    inst.setPinAccessIdx(-1)
for master in masters.values():
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for index in range(slots):
                mpin.clearPinAccess(index)
for point in block.getAccessPoints():
    odb.dbAccessPoint.destroy(point)
report(f"pin access cleared: {slots} patterns on {len(masters)} masters")


# ROUTE
# Same layers and adjustment as route.tcl. Only the touched nets are regular
# nets now, so they alone get guides and wires.
signal_layers = tcl("set signal_layers")
tcl(f"set_routing_layers -signal {signal_layers} -clock {tcl('set clock_layers')}")
tcl(f"set_global_routing_layer_adjustment {signal_layers} {tcl('set layer_adjustment')}")
tcl(f"global_route -congestion_report_file {reports}/{stage}_congestion.rpt -verbose")
drc_file = reports / f"{stage}_drc.rpt"
drc_file.unlink(missing_ok=True)
tcl(f"detailed_route -output_drc {drc_file} -verbose 1")
if not drc_file.exists():
    fail(f"the router wrote no violation report {drc_file}")
drc_text = drc_file.read_text()
violations = len(re.findall(r"^\s*violation type", drc_text, re.M))
if drc_text.strip() and not violations:
    fail(f"no violation could be read from {drc_file}")
report(f"router violations: {violations}")

rerouted = []
for name in touched:
    net = block.findNet(name)
    if net.getWire() is not None:
        rerouted.append(name)
    elif net.getITermCount() + net.getBTermCount() > 1:
        fail(f"{name} has {net.getITermCount() + net.getBTermCount()} pins and no wire after the route")
report(f"nets rerouted: {len(rerouted)} ({' '.join(rerouted)})")

# RESTORE
for net, wire, swire, guides in held:
    if wire is not None:
        odb.dbSWire.destroy(swire)
        wire.attach(net)
    net.clearSpecial()
    for layer, via_layer, box, congested, jumper, at_term in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(*box), congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(at_term)

if violations:
    fail(f"{violations} router violations, see {drc_file}")

# OUTPUTS
tcl(f"write_db {output}.odb")
tcl(f"write_def {output}.def")
tcl(f"write_verilog {output}.v")
write_report()
