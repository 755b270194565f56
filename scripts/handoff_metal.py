#!/usr/bin/env python3
import argparse
import datetime
import filecmp
import json
import re
import shutil
from pathlib import Path

from handoff import collect_reports, commit, digest, fail

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SPARE = re.compile(r"\bspare_i\d+_[a-z0-9]+_\d+\b")


# Every spare that the change file names must be marked used in the
# inventory, and no other.
def check_inventory(inventory, change):
    if not change.is_file():
        fail(f"missing change file {change}")
    named = set(SPARE.findall(change.read_text()))
    if not named:
        fail(f"{change} names no spare cell")
    lines = inventory.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "state" not in header:
        fail(f"{inventory} has no instance and state columns")
    instance, state = header.index("instance"), header.index("state")
    used = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[state] not in ("used", "free"):
            fail(f"unreadable inventory line {inventory}:{number}")
        if fields[state] == "used":
            used.add(fields[instance])
    for name in sorted(named - used):
        print(f"handoff: {name} is taken by {change} but marked free")
    for name in sorted(used - named):
        print(f"handoff: {name} is marked used but {change} does not take it")
    if named != used:
        fail(f"{inventory} does not mark the spares of {change}")
    print(f"handoff: {len(used)} spares marked used, as {change} takes them")


def main():
    parser = argparse.ArgumentParser(description="Hand-off folder of a metal change on the release layout.")
    parser.add_argument("--layout", type=Path, required=True, help="changed layout, path without suffix")
    parser.add_argument("--views", type=Path, required=True, help="Liberty and abstract of the changed layout")
    parser.add_argument("--release-lef", type=Path, required=True)
    parser.add_argument("--change", type=Path, required=True, help="change file")
    parser.add_argument("--own", type=Path, required=True, help="own check reports on the changed layout")
    parser.add_argument("--masks", type=Path, required=True, help="mask list")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    stage = args.layout.name
    sources = [args.layout.with_suffix(suffix) for suffix in (".gds", ".v", ".spef")]
    sources += [args.views / "operand_gather.lef", args.release_lef, args.own / "spare-inventory.tsv",
                args.own / "spare-check.rpt", args.own / "view-readback.rpt", args.masks]
    for corner in CORNERS:
        sources += [args.views / f"operand_gather_{corner}{kind}" for kind in (".lib", "_early.lib", "_ports.rpt")]
    for source in sources:
        if not source.is_file() or source.stat().st_size == 0:
            fail(f"missing or empty {source}")

    # ABSTRACT
    if not filecmp.cmp(args.views / "operand_gather.lef", args.release_lef, shallow=False):
        fail(f"the abstract of {stage} differs from {args.release_lef}")
    print(f"handoff: the abstract of {stage} equals {args.release_lef} byte for byte")

    check_inventory(args.own / "spare-inventory.tsv", args.change)

    report = args.signoff / "report.json"
    run = args.signoff.name
    verdict = json.loads(report.read_text()).get("verdict", "no verdict") if report.is_file() else "no report"
    revision = commit()

    if args.out.exists():
        shutil.rmtree(args.out)
    for folder in ("views", "timing", "power", "ir", "spares"):
        (args.out / folder).mkdir(parents=True)
    entries = []

    def take(source, target, maker):
        if not source.is_file() or source.stat().st_size == 0:
            fail(f"missing or empty {source}")
        shutil.copyfile(source, args.out / target)
        entries.append((target, maker))

    # VIEWS
    take(args.layout.with_suffix(".gds"), "views/operand_gather.gds", f"metal change {args.change}, stage {stage}")
    take(args.layout.with_suffix(".v"), "views/operand_gather.v", f"metal change {args.change}, stage {stage}")
    take(args.layout.with_suffix(".spef"), "views/operand_gather.spef",
         f"scripts/signoff/extract.tcl on {stage}, every corner")
    take(args.release_lef, "views/operand_gather.lef",
         f"flow/scripts/abstract.py, release layout, equal byte for byte to the abstract of {stage}")
    for corner in CORNERS:
        maker = f"flow/scripts/views.tcl on {stage} ({corner} session)"
        take(args.views / f"operand_gather_{corner}.lib", f"views/operand_gather_{corner}.lib", maker)
        take(args.views / f"operand_gather_{corner}_early.lib", f"views/operand_gather_{corner}_early.lib",
             f"{maker}, for read_liberty -min")
        take(args.views / f"operand_gather_{corner}_ports.rpt", f"timing/ports_{corner}.rpt", maker)
    for mode in MODES:
        sdc = Path("flow/constraints") / f"{mode}.sdc"
        if not sdc.is_file():
            fail(f"missing {sdc}")
        take(sdc, f"views/operand_gather_{mode}.sdc", "flow/constraints")

    # TIMING, CLOCKS, POWER AND IR
    # From the change's own sign-off run and own checks on the changed layout.
    collect_reports(args.signoff, args.own, args.out, take, entries, f" on {stage}")
    take(args.own / "view-readback.rpt", "views/readback.rpt", f"own check view-readback on {stage}")

    # SPARES AND MASKS
    take(args.own / "spare-inventory.tsv", "spares/inventory.tsv", f"own check spare-check on {stage}")
    take(args.own / "spare-check.rpt", "spares/check.rpt", f"own check spare-check on {stage}")
    take(args.masks, "masks.rpt", f"scripts/mask_list.py, {stage} against the release GDS")

    # MANIFEST
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [f"# operand_gather hand-off of metal change {args.change}, commit {revision}, "
             f"sign-off run {run} ({verdict}), {stamp}",
             "# file, sha256 (first 16 hex digits), made by"]
    for target, maker in entries:
        lines.append(f"{target} {digest(args.out / target)} {maker}")
    (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(entries)} files in {args.out}, commit {revision}, run {run} {verdict}")


if __name__ == "__main__":
    main()
