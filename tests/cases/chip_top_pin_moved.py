#!/usr/bin/env python3
# Abstract with one signal pin moved by a track

import re
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Shift the pin's shape one Metal2 track east
pin = re.compile(rf"(  PIN {re.escape(name)}\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", re.S)
match = pin.search(text)
if not match:
    sys.exit(f"pin moved: no pin {name} in {source}")
x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
moved = f"{x0 + 0.48:.2f} {y0:g} {x1 + 0.48:.2f} {y1:g}"
text = text[:match.start(2)] + moved + text[match.end(5):]

open(target, "w").write(text)
print(f"pin moved: {name} from x {x0:.2f} to {x0 + 0.48:.2f} um, wrote {target}")
