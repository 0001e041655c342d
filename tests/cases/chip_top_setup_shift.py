#!/usr/bin/env python3
# Timing model with one input's setup times raised

import re
import sys

source, target, name, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"setup shift: unbalanced braces in {source}")


def raised(match):
    numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) + shift:.5f}", match.group(2))
    return match.group(1) + numbers


# Raise every value of the pin's setup tables
start = text.find(f'pin("{name}")')
if start < 0:
    sys.exit(f"setup shift: no pin {name} in {source}")
end = group_end(text, start)
count = 0
arc = text.find("timing()", start, end)
while arc >= 0:
    arc_end = group_end(text, arc)
    body = text[arc:arc_end]
    if "timing_type : setup_rising" in body:
        body = re.sub(r"(values\()([^)]*)", raised, body)
        text = text[:arc] + body + text[arc_end:]
        end += len(body) - (arc_end - arc)
        arc_end = arc + len(body)
        count += 1
    arc = text.find("timing()", arc_end, end)
if not count:
    sys.exit(f"setup shift: no setup arc on {name} in {source}")

open(target, "w").write(text)
print(f"setup shift: {count} setup arcs of {name} raised by {shift:g} ns, wrote {target}")
