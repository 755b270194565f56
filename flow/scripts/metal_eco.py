import os
import sys
from pathlib import Path

from openroad import Design, Tech

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
from held_route import RouteError, route_touched  # noqa: E402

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


# ROUTE
# A held wire can lie over a spare's pin, which the router reports as a short
# with it. The inner signal nets of each violation are then routed again
# with the touched ones, at most twice, as the ECO stage does; they stay
# metal-only changes, and the report lists them among the rerouted nets.
# Port nets and clock nets are not routed again: for the two M2 shorts of
# release 1.3.1's first change file by island i19, with an axi_clk leaf and
# axi_awaddr[6], the router stopped with DRT-0218 (guide not connected), so
# the change file avoids those spares instead (eco/credit_stall_avoid.txt).
for attempt in range(3):
    try:
        route_touched(block, touched, tcl, report, reports, stage)
        break
    except RouteError as error:
        extra = [name for name in getattr(error, "nets", []) if name not in touched
                 and block.findNet(name) is not None and not block.findNet(name).isSpecial()
                 and block.findNet(name).getSigType() == "SIGNAL" and not block.findNet(name).getBTerms()]
        if attempt == 2 or not extra:
            fail(str(error))
        report(f"{error}; routing again with {' '.join(sorted(set(extra)))}")
        touched += sorted(set(extra))

# OUTPUTS
tcl(f"write_db {output}.odb")
tcl(f"write_def {output}.def")
tcl(f"write_verilog {output}.v")
write_report()
