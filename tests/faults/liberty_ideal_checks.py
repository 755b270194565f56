#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Each setup and hold table over the input edge goes back to one scalar at
# the ideal edge, as write_timing_model wrote it before the views merged two
# writes. Every model file named is rewritten.
TABLE = re.compile(r'(\w+_constraint)\(check_edge_template\) \{\n(\s*)index_1\("[^"]*"\);\n\s*values\("([^",]+),[^"]*"\);')
for name in sys.argv[1:]:
    path = Path(name)
    text, count = TABLE.subn(lambda match: f'{match.group(1)}(scalar) {{\n{match.group(2)}values("{match.group(3)}");',
                             path.read_text())
    if count == 0:
        sys.exit(f"{path} has no check tables over the input edge")
    path.write_text(text)
    print(f"{count} check tables set to their ideal-edge value in {path}")
