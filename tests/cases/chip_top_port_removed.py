#!/usr/bin/env python3
# Timing model with one port taken out

import re
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Cut the pin's group, up to its closing brace
start = text.find(f'pin("{name}")')
if start < 0:
    sys.exit(f"port removed: no pin {name} in {source}")
start = text.rfind("\n", 0, start) + 1
depth, end = 0, text.index("{", start)
for end in range(end, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
text = text[:start] + text[end + 2:]

open(target, "w").write(text)
print(f"port removed: {name}, wrote {target}")
