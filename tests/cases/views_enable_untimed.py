#!/usr/bin/env python3
# Timing model with one pin's arcs taken out

import re
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()


def group_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"untimed: unbalanced braces in {source}")


# Cut every timing group of the pin
start = text.find(f'pin("{name}")')
if start < 0:
    sys.exit(f"untimed: no pin {name} in {source}")
count = 0
arc = text.find("timing()", start, group_end(start))
while arc >= 0:
    line_start = text.rfind("\n", 0, arc) + 1
    text = text[:line_start] + text[group_end(arc) + 1:]
    count += 1
    arc = text.find("timing()", start, group_end(start))
if not count:
    sys.exit(f"untimed: {name} has no arcs in {source}")

open(target, "w").write(text)
print(f"untimed: {count} arcs of {name} taken out, wrote {target}")
