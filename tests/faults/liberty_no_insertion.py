#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The clock tree path groups are dropped, as older write_timing_model releases wrote them.
path = Path(sys.argv[1])
text = path.read_text()
group = re.compile(r"\n      timing\(\) \{\n        timing_sense : \w+;\n        timing_type : (min|max)_clock_tree_path;"
                   r".*?\n      \}", re.S)
text, count = group.subn("", text)
if count == 0:
    sys.exit(f"{path} has no clock tree path groups")
path.write_text(text)
print(f"{count} clock tree path groups removed from {path}")
