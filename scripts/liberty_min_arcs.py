#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

LIBRARY = re.compile(r"^library \((\S+)\) \{$")
PIN = re.compile(r'^\s*pin\("(.+)"\) \{$')
CAPACITANCE = re.compile(r"^\s*capacitance : (\S+);$")
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);$")
RELATED = re.compile(r'^\s*related_pin : "(\S+)";$')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(\w+\) \{$")
INDEX = re.compile(r'^(\s*)index_1\("([^"]*)"\);$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);$')
EDGES = {"cell_rise": "rise", "cell_fall": "fall"}

# The model's table at the port's own load is its latest arrival. Anything
# further off than this means the arrivals were not taken as the model was.
MATCH_BOUND_PS = 0.5


class ArcError(Exception):
    pass


def read_arrivals(path):
    arrivals, untimed = {}, set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or words[0] != "arrival" or words[2] not in EDGES.values():
            raise ArcError(f"{path}:{number}: unparsed line '{line}'")
        port, edge = words[1], words[2]
        try:
            latest, earliest = float(words[3]), float(words[4])
        except ValueError:
            raise ArcError(f"{path}:{number}: port {port} {edge} has no arrival ('{line}')") from None
        # A tied or case-disabled port has no arrival and no arc in the model
        if (latest, earliest) == (-math.inf, math.inf):
            untimed.add(port)
            continue
        if not math.isfinite(latest) or not math.isfinite(earliest):
            raise ArcError(f"{path}:{number}: port {port} {edge} has a one-sided arrival ('{line}')")
        if earliest > latest:
            raise ArcError(f"{path}:{number}: port {port} {edge} earliest {earliest} after latest {latest}")
        arrivals[(port, edge)] = (latest, earliest)
    return arrivals, untimed


def interpolate(index, values, load):
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position, point in enumerate(index) if point <= load)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def numbers(text):
    return [float(value) for value in text.split(",")]


def write_early(model, arrivals, early, suffix):
    lines = model.read_text().splitlines()
    written, shifted, worst_match = [], set(), 0.0
    pin = capacitance = timing_type = related = table = index = None
    for number, line in enumerate(lines, 1):
        match = LIBRARY.match(line)
        if match and number == 1:
            line = f"library ({match.group(1)}{suffix}) {{"
        if PIN.match(line):
            pin, capacitance, timing_type, related = PIN.match(line).group(1), None, None, None
        elif CAPACITANCE.match(line) and pin:
            capacitance = float(CAPACITANCE.match(line).group(1))
        elif line.strip() == "timing() {":
            timing_type, related, table = None, None, None
        elif TIMING_TYPE.match(line):
            timing_type = TIMING_TYPE.match(line).group(1)
        elif RELATED.match(line):
            related = RELATED.match(line).group(1)
        elif TABLE.match(line):
            table, index = TABLE.match(line).group(1), None
        elif table and INDEX.match(line):
            index = numbers(INDEX.match(line).group(2))
        elif table and VALUES.match(line):
            if timing_type in ("falling_edge", "combinational"):
                raise ArcError(f"{model}:{number}: {timing_type} arc on {pin}, only rising_edge is handled")
            if timing_type == "rising_edge":
                edge = EDGES[table]
                if (pin, edge) not in arrivals:
                    raise ArcError(f"{model}:{number}: no measured arrival for {pin} {edge}")
                if (pin, edge) in shifted:
                    raise ArcError(f"{model}:{number}: {pin} has a second clock arc ({related}), the "
                                   f"port arrivals can't be split by clock")
                if index is None or capacitance is None:
                    raise ArcError(f"{model}:{number}: {pin} {table} without index or pin capacitance")
                latest, earliest = arrivals[(pin, edge)]
                indent, values = VALUES.match(line).group(1), numbers(VALUES.match(line).group(2))
                mismatch = interpolate(index, values, capacitance) - latest
                worst_match = max(worst_match, abs(mismatch))
                if abs(mismatch) > MATCH_BOUND_PS:
                    raise ArcError(f"{model}:{number}: {pin} {table} reads {mismatch:+.2f} ps against the "
                                   f"measured latest arrival {latest:.2f} ps")
                values = [value - (latest - earliest) for value in values]
                line = f'{indent}values("{",".join(f"{value:.5f}" for value in values)}");'
                shifted.add((pin, edge))
            table = None
        written.append(line)

    missing = sorted(set(arrivals) - shifted)
    if missing:
        raise ArcError(f"{model}: measured ports without a clock arc in the model: {missing[:3]}")
    if not shifted:
        raise ArcError(f"{model}: no clock-to-output arc found")
    early.write_text("\n".join(written) + "\n")
    return len(shifted), worst_match


def main():
    parser = argparse.ArgumentParser(description="Early copy of a timing model with the earliest clock-to-output "
                                                 "arrivals, for read_liberty -min.")
    parser.add_argument("model", type=Path)
    parser.add_argument("arrivals", type=Path)
    parser.add_argument("early", type=Path)
    parser.add_argument("--suffix", default="_early")
    args = parser.parse_args()
    try:
        arrivals, untimed = read_arrivals(args.arrivals)
        count, worst = write_early(args.model, arrivals, args.early, args.suffix)
    except (ArcError, OSError, ValueError) as error:
        print(f"liberty_min_arcs: {error}", file=sys.stderr)
        return 1
    spread = max(latest - earliest for latest, earliest in arrivals.values())
    print(f"liberty_min_arcs: {count} clock-to-output tables moved to the earliest arrival, largest shift "
          f"{spread:.2f} ps, model against measured latest arrival within {worst:.2f} ps, {len(untimed)} outputs "
          f"without arrival, wrote {args.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
