#!/usr/bin/env python3
"""Bad input: a partition LEF whose first pin shape has moved"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", text)
if not match:
    sys.exit(f"no pin shape in {source}")
xl, yl, xh, yh = (float(value) for value in match.groups())
moved = f"RECT  {xl + 0.48:.2f} {yl:g} {xh + 0.48:.2f} {yh:g} ;"
open(target, "w").write(text[: match.start()] + moved + text[match.end():])
print(f"moved the first pin shape of {source} by 0.48 um into {target}")
