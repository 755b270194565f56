#!/usr/bin/env python3
"""Give a timing model's setup and hold checks a table over the input edge.

write_timing_model writes each input's setup and hold value as a scalar,
taken at the input transition that the constraints set. The views are
written twice at each corner: once with ideal input edges and once with each
data input's edge from the SDC's driving cell. This script merges the two
into checks indexed by constrained_pin_transition, with the ideal value at
0 ps and the driven value at that input's driven edge, and writes the merged
checks into both models. A timer then looks the check up at the edge that
the top actually gives the pin.

Every line outside the check values must be the same in both models, and
every checked pin must have a driven edge of over 0.01 ps; anything else is
an error.
"""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("(.+)"\) \{$')
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);$")
CHECK = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$")
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);$')
TEMPLATE_ANCHOR = re.compile(r"^\s*(lu_table_template\(|type \(|cell ?\()")
EDGE = re.compile(r"^set_input_transition -(rise|fall) (\S+) \[get_ports \{(.+)\}\]$")
TEMPLATE = "check_edge_template"
CHECK_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
SMALLEST_EDGE_PS = 0.01


class MergeError(Exception):
    pass


def read_edges(path):
    edges = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = EDGE.match(line)
        if not match:
            raise MergeError(f"{path}:{number}: unparsed line '{line}'")
        edge, value, port = match.groups()
        edges[(port, edge)] = float(value)
    return edges


def merge(ideal_lines, driven_lines, edges):
    if len(ideal_lines) != len(driven_lines):
        raise MergeError(f"the models differ in length ({len(ideal_lines)} and {len(driven_lines)} lines)")
    ideal_out, driven_out = [], []
    pin = timing_type = None
    checks = template_placed = 0
    position = 0
    while position < len(ideal_lines):
        ideal, driven = ideal_lines[position], driven_lines[position]
        if not template_placed and TEMPLATE_ANCHOR.match(ideal):
            template = [f"  lu_table_template({TEMPLATE}) {{",
                        "    variable_1 : constrained_pin_transition;",
                        '    index_1("0.00000, 10.00000");',
                        "  }"]
            ideal_out += template
            driven_out += template
            template_placed = 1
        match = PIN.match(ideal)
        if match:
            pin = match.group(1)
        match = TIMING_TYPE.match(ideal)
        if match:
            timing_type = match.group(1)
        match = CHECK.match(ideal)
        if match and timing_type in CHECK_TYPES:
            indent, edge = match.groups()
            if driven != ideal or position + 2 >= len(ideal_lines):
                raise MergeError(f"line {position + 1}: pin {pin} {timing_type} {edge}: the models' checks differ in form")
            ideal_values = VALUES.match(ideal_lines[position + 1])
            driven_values = VALUES.match(driven_lines[position + 1])
            closing = ideal_lines[position + 2]
            if not ideal_values or not driven_values or closing.strip() != "}" or driven_lines[position + 2] != closing:
                raise MergeError(f"line {position + 1}: pin {pin} {timing_type} {edge}: unparsed check")
            try:
                at_ideal = float(ideal_values.group(2))
                at_driven = float(driven_values.group(2))
            except ValueError:
                raise MergeError(f"line {position + 2}: pin {pin} {timing_type} {edge}: value is not one number") from None
            slew = edges.get((pin, edge))
            if slew is None:
                raise MergeError(f"pin {pin} {timing_type} {edge}: no driven edge in the edges file")
            if slew < SMALLEST_EDGE_PS:
                raise MergeError(f"pin {pin} {timing_type} {edge}: driven edge {slew} ps is not above {SMALLEST_EDGE_PS} ps")
            table = [f"{indent}{edge}_constraint({TEMPLATE}) {{",
                     f'{indent}  index_1("0.00000, {slew:.5f}");',
                     f'{indent}  values("{at_ideal:.5f}, {at_driven:.5f}");',
                     closing]
            ideal_out += table
            driven_out += table
            checks += 1
            position += 3
            continue
        if ideal != driven:
            raise MergeError(f"line {position + 1}: the models differ outside a check:\n  ideal:  {ideal}\n  driven: {driven}")
        ideal_out.append(ideal)
        driven_out.append(driven)
        position += 1
    if not template_placed:
        raise MergeError("no place for the table template (no lu_table_template, type or cell group)")
    if not checks:
        raise MergeError("no setup or hold check found")
    return ideal_out, driven_out, checks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ideal", type=Path, required=True, help="model written with ideal input edges")
    parser.add_argument("--driven", type=Path, required=True, help="model written with driven input edges")
    parser.add_argument("--edges", type=Path, required=True, help="set_input_transition lines of the driven model")
    parser.add_argument("--ideal-out", type=Path, required=True)
    parser.add_argument("--driven-out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        edges = read_edges(arguments.edges)
        ideal_out, driven_out, checks = merge(arguments.ideal.read_text().splitlines(),
                                              arguments.driven.read_text().splitlines(), edges)
    except (MergeError, OSError) as error:
        print(f"liberty_check_tables: ERROR {error}", file=sys.stderr)
        return 1
    arguments.ideal_out.write_text("\n".join(ideal_out) + "\n")
    arguments.driven_out.write_text("\n".join(driven_out) + "\n")
    print(f"liberty_check_tables: {checks} checks given a table over the input edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
