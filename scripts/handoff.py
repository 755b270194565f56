#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


def fail(text):
    print(f"handoff: {text}")
    sys.exit(1)


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        fail("no git commit to name")
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + ("-modified" if dirty else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


# The sign-off timing reports of each mode and corner, the clock report and
# clock pair slacks, the sustained and idle power and the static IR drop, which every hand-off
# carries. take() fails on a missing or empty source; a missing figure or
# drop line fails here. The folders timing, power and ir must exist under out.
def collect_reports(signoff, own, out, take, entries, on):
    run = signoff.name
    report = signoff / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                take(signoff / "timing" / mode / corner / f"{side}.rpt",
                     f"timing/{side}_{mode}_{corner}.rpt", f"sign-off run {run}")
    take(own / "clock-report.rpt", "timing/clocks.rpt", f"own check clock-report{on}")
    take(own / "clock-pairs.rpt", "timing/clock_pairs.rpt", f"make clock-pairs{on}, sign-off run {run}'s parasitics")

    # POWER
    names = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns",
             "workload_energy_nj"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{report} has no {', '.join(missing)}")
    lines = [f"# Sustained workload at TT, sign-off run {run}"]
    lines += [f"{name} {figures[name]:.4f}" for name in names]
    lines.append(f"standard_cell_power_mw {figures['power_mw'] - figures['macro_power_mw']:.4f}")
    (out / "power" / "sustained.rpt").write_text("\n".join(lines) + "\n")
    entries.append(("power/sustained.rpt", f"sign-off run {run} (report.json figures)"))
    take(own / "idle-power.rpt", "power/idle.rpt", f"own check idle-power{on}")

    # IR
    lines = [f"# Static IR drop at TT, sign-off run {run}"]
    for rail in ("VDD", "VSS"):
        log = signoff / "ir" / f"{rail}.log"
        if not log.is_file():
            fail(f"missing {log}")
        text = log.read_text()
        worst = re.search(r"Worstcase IR drop:\s*(\S+)", text)
        share = re.search(r"Percentage drop\s*:\s*(\S+)", text)
        if not worst or not share:
            fail(f"{log} has no worst-case drop")
        lines.append(f"{rail} worst_drop_v {worst.group(1)} percent {share.group(1)}")
    (out / "ir" / "drop.rpt").write_text("\n".join(lines) + "\n")
    entries.append(("ir/drop.rpt", f"sign-off run {run} (ir/VDD.log, ir/VSS.log)"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--own", type=Path, required=True, help="own check reports")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--layout-picture", type=Path, required=True)
    args = parser.parse_args()

    report = args.signoff / "report.json"
    if not report.exists():
        fail(f"missing {report}")
    result = json.loads(report.read_text())
    run = args.signoff.name
    verdict = result.get("verdict", "")
    revision = commit()

    if args.out.exists():
        shutil.rmtree(args.out)
    for folder in ("views", "timing", "power", "ir", "spares"):
        (args.out / folder).mkdir(parents=True)
    entries = []

    def take(source, target, maker):
        if not source.exists() or source.stat().st_size == 0:
            fail(f"missing or empty {source}")
        shutil.copyfile(source, args.out / target)
        entries.append((target, maker))

    # VIEWS
    take(args.views / "operand_gather.gds", "views/operand_gather.gds", "flow, ECO stage")
    take(args.views / "operand_gather.lef", "views/operand_gather.lef", "flow/scripts/abstract.py, ECO layout")
    for corner in CORNERS:
        take(args.views / f"operand_gather_{corner}.lib", f"views/operand_gather_{corner}.lib",
             f"flow, views stage ({corner} session)")
        take(args.views / f"operand_gather_{corner}_early.lib", f"views/operand_gather_{corner}_early.lib",
             f"flow, views stage ({corner} session), for read_liberty -min")
        take(args.views / f"operand_gather_{corner}_ports.rpt", f"timing/ports_{corner}.rpt",
             f"flow, views stage ({corner} session)")
        take(args.signoff / "parasitics" / f"{corner}.spef", f"views/operand_gather_{corner}.spef",
             f"sign-off run {run}")
    take(args.views / "operand_gather.v", "views/operand_gather.v", "flow, ECO stage")
    take(args.layout_picture, "layout.png", "flow/scripts/layout_picture.py --units, ECO stage's DEF")
    for mode in MODES:
        take(args.views / f"operand_gather_{mode}.sdc", f"views/operand_gather_{mode}.sdc",
             "flow/constraints")

    # TIMING, CLOCKS, POWER AND IR
    collect_reports(args.signoff, args.own, args.out, take, entries, "")

    take(args.own / "view-readback.rpt", "views/readback.rpt", "own check view-readback")
    take(args.own / "abstract-trial.rpt", "views/abstract_trial.rpt", "own check abstract-trial")
    take(args.own / "spare-inventory.tsv", "spares/inventory.tsv", "own check spare-check, ECO layout")
    take(args.own / "spare-check.rpt", "spares/check.rpt", "own check spare-check")
    for corner in ("SS", "FF"):
        take(args.own / f"spare-arrivals-{corner}.rpt", f"spares/arrivals_{corner}.rpt",
             "spare flop clock arrivals against their neighbours (make spare-arrivals)")

    # MANIFEST
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [f"# operand_gather hand-off, commit {revision}, sign-off run {run} ({verdict}), {stamp}",
             "# file, sha256 (first 16 hex digits), made by"]
    for target, maker in entries:
        lines.append(f"{target} {digest(args.out / target)} {maker}")
    (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(entries)} files in {args.out}, commit {revision}, run {run} {verdict}")


if __name__ == "__main__":
    main()
