#!/usr/bin/env python3
# Netlist with one clock gate closed in test mode

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Tie the test enable of the first clock gate to 0
gate = re.compile(r"(sg13g2_slgcp_1\s+(\\\S+|\w+)\s*\([^;]*?\.SCE\()\s*([^()]*?)\s*\)", re.S)
match = gate.search(text)
if not match:
    sys.exit("closed gate: no clock gate in " + source)
text = text[:match.start()] + match.group(1) + "1'b0)" + text[match.end():]

open(target, "w").write(text)
print(f"closed gate: test enable of {match.group(2)} tied to 0 (was {match.group(3)}), wrote {target}")
