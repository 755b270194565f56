import re

import odb

WOP_OPCODE_MASK = 0x1F
WOP_PATH, WOP_X, WOP_Y, WOP_RECT = 0x00, 0x04, 0x05, 0x0E


class RouteError(Exception):

    def __init__(self, message, nets=()):
        super().__init__(message)
        self.nets = sorted(set(nets))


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
    raise RouteError(f"shape ({x1} {y1}) ({x2} {y2}) is odd in both directions")


# A shape type other than NONE keeps the router from extending the ends.
def add_box(swire, layer, x1, y1, x2, y2):
    odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "COREWIRE", direction(x1, y1, x2, y2))


# The path iterator gives segments and vias but not the router's patches. A
# patch is written as a path of one point followed by its rectangle relative
# to that point, which is decoded here.
def copy_wire(net, wire, layers):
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
            raise RouteError(f"{net.getName()}: patch at {index} does not follow a path of one point")
        layer = layers[wire.getData(index - 3)]
        x, y = wire.getData(index - 2), wire.getData(index - 1)
        x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
        add_box(swire, layer, x + x1, y + y1, x + x2, y + y2)
    return swire


def route_touched(block, touched, tcl, report, reports, stage):
    """Routes the touched nets with every other net held as it is; returns the rerouted nets."""
    layers = {layer.getId(): layer for layer in block.getTech().getLayers()}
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
            raise RouteError(f"{net.getName()} has special wires but is no special net")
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
            swire = copy_wire(net, wire, layers)
            boxes += len(swire.getWires())
            wire.detach()
        held.append((net, wire, swire, guides))
    report(f"held nets: {len(held)}, {boxes} shapes as special wires for the route")

    # PIN ACCESS
    # The routed database keeps the access points of its first route next to
    # cells without any (index -1), such as those that took another flavour in
    # 7_eco. With such a mix the router fails as it writes its access points
    # back (bad_alloc in dbITerm::setAccessPoint), so the whole catalog is
    # cleared and the router computes it again. No shape changes.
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
    # Same layers and adjustment as route.tcl. Only the touched nets are
    # regular nets now, so they alone get guides and wires.
    signal_layers = tcl("set signal_layers")
    tcl(f"set_routing_layers -signal {signal_layers} -clock {tcl('set clock_layers')}")
    tcl(f"set_global_routing_layer_adjustment {signal_layers} {tcl('set layer_adjustment')}")
    tcl(f"global_route -congestion_report_file {reports}/{stage}_congestion.rpt -verbose")
    drc_file = reports / f"{stage}_drc.rpt"
    drc_file.unlink(missing_ok=True)
    tcl(f"detailed_route -output_drc {drc_file} -verbose 1")
    if not drc_file.exists():
        raise RouteError(f"the router wrote no violation report {drc_file}")
    drc_text = drc_file.read_text()
    violations = len(re.findall(r"^\s*violation type", drc_text, re.M))
    if drc_text.strip() and not violations:
        raise RouteError(f"no violation could be read from {drc_file}")
    report(f"router violations: {violations}")

    rerouted = []
    for name in touched:
        net = block.findNet(name)
        if net.getWire() is not None:
            rerouted.append(name)
        elif net.getITermCount() + net.getBTermCount() > 1:
            raise RouteError(f"{name} has {net.getITermCount() + net.getBTermCount()} pins and no wire after the route")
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
        nets = re.findall(r"net:(\S+)", drc_text)
        raise RouteError(f"{violations} router violations, see {drc_file}", nets)
    return rerouted
