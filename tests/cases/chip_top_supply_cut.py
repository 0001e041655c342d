#!/usr/bin/env python3
# Abstract with one VDD strap cut short at the south core edge

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Keep the first VDD strap's southmost 50 um, which no chip strap crosses
pin = re.compile(r"(  PIN VDD\n.*?LAYER TopMetal1 ;\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", re.S)
match = pin.search(text)
if not match:
    sys.exit(f"supply cut: no VDD strap on TopMetal1 in {source}")
x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
text = text[:match.start(2)] + f"{x0:g} {y0:g} {x1:g} {y0 + 50:g}" + text[match.end(5):]

open(target, "w").write(text)
print(f"supply cut: VDD strap at x {x0:.2f} um now ends at y {y0 + 50:.2f} um, wrote {target}")
