#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# wb_valid moves from the west edge to the east edge, on the same layer and track.
path = Path(sys.argv[1])
text = path.read_text()
width = float(re.search(r"SIZE (\S+) BY", text).group(1))
pin = re.search(r"  PIN wb_valid\n.*?  END wb_valid\n", text, re.S)
if pin is None:
    sys.exit(f"{path} has no pin wb_valid")


def to_east(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return f"RECT  {width - (x2 - x1):g} {y1:g} {width:g} {y2:g} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", to_east, pin.group(0))
path.write_text(text[:pin.start()] + moved + text[pin.end():])
print(f"wb_valid moved to the east edge in {path}")
