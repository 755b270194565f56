import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "signoff"))
from route_connectivity import join_through_pins, pin_shapes, wire_pieces  # noqa: E402

WOP_OPCODE_MASK = 0x1F
WOP_LAYER = {0x00, 0x01, 0x0D}  # path, short, vwire
WOP_VIA, WOP_TECH_VIA, WOP_ITERM, WOP_BTERM = 0x07, 0x08, 0x09, 0x0A
POWER_LAYERS = {"M8", "V8", "M9"}


# Wires are compared by their encoding, with the ids of layers, vias and pins
# taken to names, since each database numbers its own.
class Layout:

    def __init__(self, path):
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        self.block = db.getChip().getBlock()
        tech = self.block.getTech()
        self.layers = {layer.getId(): layer.getName() for layer in tech.getLayers()}
        self.tech_vias = {via.getId(): via.getName() for via in tech.getVias()}
        self.vias = {via.getId(): via.getName() for via in self.block.getVias()}
        self.nets = {net.getName(): net for net in self.block.getNets()}

    def wire(self, net):
        wire = net.getWire()
        if wire is None:
            return None
        items = []
        for index in range(wire.length()):
            opcode, value = wire.getOpcode(index), wire.getData(index)
            kind = opcode & WOP_OPCODE_MASK
            if kind in WOP_LAYER:
                value = self.layers[value]
            elif kind == WOP_VIA:
                value = self.vias[value]
            elif kind == WOP_TECH_VIA:
                value = self.tech_vias[value]
            elif kind == WOP_ITERM:
                term = odb.dbITerm.getITerm(self.block, value)
                value = f"{term.getInst().getName()}/{term.getMTerm().getName()}"
            elif kind == WOP_BTERM:
                value = odb.dbBTerm.getBTerm(self.block, value).getName()
            items.append((opcode, value))
        return items

    def special_wires(self, net):
        shapes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    shapes.append((via.getName(), *box.getViaXY(), box.getWireShapeType(), layers))
                else:
                    layer = box.getTechLayer().getName()
                    shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                   box.getWireShapeType(), {layer}))
        return shapes

    def guides(self, net):
        return sorted((guide.getLayer().getName(), guide.getViaLayer() and guide.getViaLayer().getName(), guide.getBox().xMin(),
                       guide.getBox().yMin(), guide.getBox().xMax(), guide.getBox().yMax(), guide.isCongested(),
                       guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides())

    def pins(self, net):
        pins = {f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms()}
        pins.update(term.getName() for term in net.getBTerms())
        return pins

    def placement(self):
        return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                                 inst.getPlacementStatus()) for inst in self.block.getInsts()}


def wire_layers(net):
    found = set()
    wire = net.getWire()
    if wire is None:
        return found
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                found.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
            else:
                found.add(shape.layer.getName())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", type=Path, required=True)
    parser.add_argument("--eco", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    release = Layout(args.release)
    eco = Layout(args.eco)
    lines = [f"# Comparison of {args.eco.name} with {args.release.name}"]
    failures = []

    # INSTANCES
    before, after = release.placement(), eco.placement()
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    lines.append(f"instances compared: {len(before)}, changed {len(changed)}")
    if changed:
        failures.append(f"instances changed: {' '.join(changed[:10])}")

    # NETS
    removed = sorted(release.nets.keys() - eco.nets.keys())
    if removed:
        failures.append(f"nets removed: {' '.join(removed[:10])}")
    touched = sorted(name for name, net in eco.nets.items()
                     if name not in release.nets or eco.pins(net) != release.pins(release.nets[name]))
    lines.append(f"touched nets: {len(touched)} ({' '.join(touched)})")

    held = differing = 0
    for name, net in release.nets.items():
        if name in removed or name in touched:
            continue
        other = eco.nets[name]
        parts = [part for part, same in (
            ("special flag", net.isSpecial() == other.isSpecial()),
            ("wire", release.wire(net) == eco.wire(other)),
            ("special wires", release.special_wires(net) == eco.special_wires(other)),
            ("guides", release.guides(net) == eco.guides(other))) if not same]
        if net.getWire() is not None:
            held += 1
        if parts:
            differing += 1
            if differing <= 10:
                failures.append(f"{name} differs from the release layout in its {', '.join(parts)}")
    lines.append(f"held nets compared: {held} routed ({len(release.nets) - len(touched)} in all), "
                 f"differing {differing}")
    if differing:
        failures.append(f"{differing} nets that are not touched differ")

    # POWER LAYERS
    power = [[shape for net in layout.nets.values() for shape in layout.special_wires(net)
              if shape[-1] & POWER_LAYERS] for layout in (release, eco)]
    lines.append(f"M8/V8/M9 special shapes: {len(power[0])} in the release, {len(power[1])} after, "
                 f"{'identical' if power[0] == power[1] else 'changed'}")
    if power[0] != power[1]:
        failures.append("special shapes on M8/V8/M9 changed")

    # TOUCHED NETS
    for name in touched:
        net = eco.nets[name]
        upper = wire_layers(net) & POWER_LAYERS
        if upper:
            failures.append(f"{name} is routed on {' '.join(sorted(upper))}")
        pins = pin_shapes(net)
        if len(pins) < 2:
            lines.append(f"  {name}: {len(pins)} pin, not routed")
            continue
        loose, pieces = join_through_pins(wire_pieces(net), pins)
        lines.append(f"  {name}: {len(pins)} pins, {pieces} conductor(s), "
                     f"{len(loose)} pins off the wire")
        if loose or pieces != 1:
            failures.append(f"{name} is open: {' '.join(loose) or f'{pieces} conductors'}")

    lines += [f"metal eco FAIL: {failure}" for failure in failures]
    lines.append(f"metal eco check: {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    with args.report.open("a") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
