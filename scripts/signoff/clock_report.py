#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCKS = ("clk", "axi_clk")
SINK_LINE = re.compile(r"^CLOCK (\w+) sinks (\d+) unclocked (\d+)(?: min (\S+) mean (\S+) max (\S+))?$")
AREA_LINE = re.compile(r"^CLOCK area cells (\S+) taps (\S+) macros (\S+) core (\S+) unplaced (\d+)$")


class CheckError(Exception):
    pass


def report_corner(args, corner):
    env = dict(os.environ, OWN_KIT=str(args.kit), OWN_THREADS=str(args.threads), OWN_DB=str(args.db),
               OWN_SDC=str(args.sdc), OWN_SPEF=str(args.spef or ""), OWN_CORNER=CORNERS[corner])
    script = Path(__file__).with_name("clock_report.tcl")
    log = args.work / f"{corner}.log"
    result = subprocess.run(["openroad", "-no_init", "-threads", str(args.threads), "-exit", str(script)],
                            capture_output=True, text=True, timeout=args.timeout, env=env)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "CLOCK DONE" not in result.stdout:
        raise CheckError(f"{corner} corner report did not finish, see {log}")

    area = None
    sinks = {}
    parasitics = None
    for line in result.stdout.splitlines():
        if not line.startswith("CLOCK") or line == "CLOCK DONE":
            continue
        if line.startswith("CLOCK parasitics "):
            parasitics = line.split(None, 2)[2]
            continue
        match = AREA_LINE.match(line)
        if match:
            area = [float(value) for value in match.groups()]
            continue
        match = SINK_LINE.match(line)
        if not match:
            raise CheckError(f"{corner}: unparsed line '{line}' in {log}")
        sinks[match.group(1)] = match.groups()[1:]
    missing = [clock for clock in CLOCKS if clock not in sinks]
    if area is None or parasitics is None or missing:
        raise CheckError(f"{corner}: report lacks area, parasitics or clocks {missing}, see {log}")
    return area, sinks, parasitics


def main():
    parser = argparse.ArgumentParser(description="Utilization, and clock insertion delay and skew per corner.")
    parser.add_argument("--db", type=Path, default=Path("build/operand_gather/6_final.odb"))
    parser.add_argument("--spef", type=Path, default=None, help="parasitics; placement estimate without")
    parser.add_argument("--sdc", type=Path, default=Path("flow/constraints/func.sdc"))
    parser.add_argument("--kit", type=Path, default=Path("build/kit/asap7"))
    parser.add_argument("--work", type=Path, default=Path("build/operand_gather/own/clock_report"))
    parser.add_argument("--report", type=Path, default=Path("build/operand_gather/reports/own/clock_report.rpt"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    failed = False
    try:
        for path in [args.db, args.sdc] + ([args.spef] if args.spef else []):
            if not path.is_file():
                raise CheckError(f"missing input {path}")

        for corner in CORNERS:
            area, sinks, parasitics = report_corner(args, corner)
            lines.append(f"# {corner}: parasitics from {parasitics}")

            # UTILIZATION
            if corner == "slow":
                cells, taps, macros, core, unplaced = area
                if unplaced or core <= 0:
                    raise CheckError(f"{int(unplaced)} instances unplaced, core {core} um2")
                lines.append(f"# cells {cells:.1f} um2, taps {taps:.1f} um2, macros {macros:.1f} um2, "
                             f"core {core:.1f} um2, fill and decap not counted")
                lines.append(f"utilization_pct {100.0 * (cells + taps + macros) / core:.1f} none PASS")

            # CLOCKS
            for clock in CLOCKS:
                count, unclocked, low, mean, high = sinks[clock]
                if int(count) == 0 or int(unclocked):
                    raise CheckError(f"{corner}: {clock} has {count} timed sinks and {unclocked} without arrival")
                lines.append(f"# {corner} {clock}: {count} sinks, arrival {low} to {high} ps")
                lines.append(f"clock_insertion_{clock}_{corner}_ps {float(mean):.1f} none PASS")
                lines.append(f"clock_skew_{clock}_{corner}_ps {float(high) - float(low):.1f} none PASS")
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        lines.append(f"clock_report ERROR {error}")
        failed = True

    lines.append(f"clock_report {'FAIL' if failed else 'PASS'}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
