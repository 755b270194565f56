#!/usr/bin/env python3
"""Allowed skew between the clk and axi_clk pins from the clock pair slacks.

With axi_clk arriving d ps after clk at the block's pins, paths from clk to
axi_clk gain d of setup and lose d of hold, and paths back lose d of setup
and gain d of hold. So axi_clk may be late by the smaller of the first pair's
hold and the second's setup, and early by the smaller of the first pair's
setup and the second's hold.
"""
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
LINE = re.compile(r"^(SS|TT|FF) (clk|axi_clk) (clk|axi_clk) (setup|hold) (-?[0-9.]+) (\S+) (\S+)$")
INSERTION = re.compile(r"^clock_insertion_(clk|axi_clk)_(slow|typical|fast)_ps (\S+) ")
ARRIVALS = re.compile(r"^# (slow|typical|fast) (clk|axi_clk): (\d+) sinks, arrival (\S+) to (\S+) ps$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", type=Path, nargs="+", required=True, help="clock_pairs.tcl output, one a corner")
    parser.add_argument("--clock-report", type=Path, required=True, help="own check clock-report")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    slacks = {}
    for path in args.pairs:
        for line in path.read_text().splitlines():
            if line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"clock_pairs: unread line in {path}: {line}")
            corner, launch, capture, check, slack, start, end = match.groups()
            slacks[(corner, launch, capture, check)] = (float(slack), start, end)
    insertion, arrivals = {}, {}
    for line in args.clock_report.read_text().splitlines():
        match = INSERTION.match(line)
        if match:
            insertion[(match.group(2), match.group(1))] = float(match.group(3))
        match = ARRIVALS.match(line)
        if match:
            arrivals[(match.group(1), match.group(2))] = (match.group(4), match.group(5))

    lines = [f"# clk and axi_clk at the block's pins, run {args.run}: register paths between the clocks, "
             "worst sign-off slack, and the skew that they allow (ps)"]
    for corner, name in CORNERS.items():
        try:
            setup_out, hold_out = (slacks[(corner, "clk", "axi_clk", check)][0] for check in ("setup", "hold"))
            setup_back, hold_back = (slacks[(corner, "axi_clk", "clk", check)][0] for check in ("setup", "hold"))
            clk_insertion, axi_insertion = insertion[(name, "clk")], insertion[(name, "axi_clk")]
            clk_range, axi_range = arrivals[(name, "clk")], arrivals[(name, "axi_clk")]
        except KeyError as missing:
            sys.exit(f"clock_pairs: no figure for {missing} at {corner}")
        lines.append(f"{corner} clk_to_axi_clk setup {setup_out:+.1f} hold {hold_out:+.1f} "
                     f"axi_clk_to_clk setup {setup_back:+.1f} hold {hold_back:+.1f}")
        lines.append(f"{corner} axi_clk_late_max {min(hold_out, setup_back):.1f} "
                     f"axi_clk_early_max {min(setup_out, hold_back):.1f}")
        lines.append(f"{corner} insertion_mean clk {clk_insertion:.1f} axi_clk {axi_insertion:.1f} "
                     f"arrival clk {clk_range[0]} to {clk_range[1]} axi_clk {axi_range[0]} to {axi_range[1]}")
        for key in sorted(key for key in slacks if key[0] == corner):
            slack, start, end = slacks[key]
            lines.append(f"# {corner} {key[1]} to {key[2]} {key[3]} {slack:+.1f} from {start} to {end}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
