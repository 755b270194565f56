import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
from held_route import RouteError, route_touched  # noqa: E402

output = os.path.splitext(os.environ["PNR_OUTPUT"])[0]
stage = os.path.basename(output)
reports = Path(os.environ["PNR_REPORTS"])
delay_report = reports / "7_eco_delay.rpt"

tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} eco_route_result")
    result = design.evalTclString("set eco_route_result")
    if status != "0":
        sys.exit(f"eco route: {command.split()[0]}: {result}")
    return result


def report(line):
    print(f"eco route: {line}", flush=True)


# SESSION
tcl("set ::clock_tree_built 1")
tcl(f"source {SCRIPTS}/load_corners.tcl")
block = design.getBlock()

# NETS SPLIT BY DELAY CELLS
if not delay_report.is_file():
    sys.exit(f"eco route: no delay cell report {delay_report}")
touched = []
for line in delay_report.read_text().splitlines():
    fields = line.split()
    if not fields or fields[0] in ("#", "cell"):
        continue
    if fields[0] != "net" or len(fields) != 2 or block.findNet(fields[1]) is None:
        sys.exit(f"eco route: unreadable line in {delay_report}: {line}")
    touched.append(fields[1])
report(f"{len(touched)} nets to route")

# DELAY CELL ROOM
# The router cannot reach a pin under a held wire on M1 or M2, so a delay
# cell that lies under one moves to the nearest free stretch of its own or a
# neighbouring row that none crosses, and the fill is placed again.
PIN_LAYERS = {"M1", "M2"}
SEARCH_ROWS = 4
SEARCH_SITES = 80


def low_shapes():
    shapes = {}
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    if via.getBottomLayer().getName() not in PIN_LAYERS:
                        continue
                elif shape.layer.getName() not in PIN_LAYERS:
                    continue
                shapes.setdefault(item.yMin() // row_height, []).append(
                    (item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return shapes


def crossed(shapes, x1, y1, x2, y2):
    for band in range(y1 // row_height - 1, y2 // row_height + 1):
        for sx1, sy1, sx2, sy2 in shapes.get(band, ()):
            if sx1 < x2 and sx2 > x1 and sy1 < y2 and sy2 > y1:
                return True
    return False


delay_cells = [block.findInst(line.split()[1]) for line in delay_report.read_text().splitlines()
               if line.startswith("cell ")]
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()
if delay_cells:
    shapes = low_shapes()
    blocked = [inst for inst in delay_cells
               if crossed(shapes, inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())]
    report(f"{len(blocked)} of {len(delay_cells)} delay cells under a held wire on M1 or M2")
    taken = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("FILLER") or inst in blocked:
            continue
        box = inst.getBBox()
        for band in range(box.yMin() // row_height, -(-box.yMax() // row_height)):
            taken.setdefault(band, []).append((box.xMin(), box.xMax()))
    for inst in blocked:
        x0, y0 = inst.getLocation()
        width = inst.getMaster().getWidth()
        best = None
        for row in rows:
            ry = row.getOrigin()[1]
            if abs(ry - y0) > SEARCH_ROWS * row_height:
                continue
            box = row.getBBox()
            for step in range(-SEARCH_SITES, SEARCH_SITES + 1):
                x = x0 + step * site_width
                if x < box.xMin() or x + width > box.xMax():
                    continue
                cost = abs(x - x0) + abs(ry - y0)
                if best is not None and cost >= best[0]:
                    continue
                if any(tx1 < x + width and tx2 > x for tx1, tx2 in taken.get(ry // row_height, ())):
                    continue
                if crossed(shapes, x - site_width, ry, x + width + site_width, ry + row_height):
                    continue
                best = (cost, x, ry, row.getOrient())
        if best is None:
            sys.exit(f"eco route: no free stretch near {inst.getName()}")
        cost, x, y, orient = best
        inst.setOrient(orient)
        inst.setLocation(x, y)
        taken.setdefault(y // row_height, []).append((x, x + width))
        report(f"{inst.getName()} moved {cost / block.getDbUnitsPerMicron():.2f} um to a free stretch")
    if blocked:
        fill = " ".join(f"FILLER_ASAP7_75t_{vt} FILLERxp5_ASAP7_75t_{vt}" for vt in ("L", "R", "SL"))
        tcl("remove_fillers")
        tcl(f"filler_placement {{{fill}}}")
        tcl("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
        tcl("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
        tcl("global_connect")
        tcl("check_placement -verbose")

# ROUTE
# A held wire can block the new pins' access, which the router reports as a
# short with it. The nets of each violation are then routed again with the
# touched ones, at most twice.
for attempt in range(3):
    if not touched:
        break
    try:
        route_touched(block, touched, tcl, report, reports, stage)
        break
    except RouteError as error:
        extra = [name for name in error.nets if name not in touched and block.findNet(name) is not None
                 and not block.findNet(name).isSpecial()]
        if attempt == 2 or not extra:
            sys.exit(f"eco route: {error}")
        report(f"{error}; routing again with {' '.join(extra)}")
        touched += extra

tcl(f"write_db {output}.odb")
tcl(f"write_def {output}.def")
tcl(f"write_verilog {output}.v")
