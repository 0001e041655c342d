#!/usr/bin/env python3
# Routed test top with one net's wires taken out

import re
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Drop the routing of the net, keeping its connections
net = re.compile(rf"(    - {re.escape(name)} \(.*?\+ USE SIGNAL)\s*\+ ROUTED.*?;", re.S)
match = net.search(text)
if not match:
    sys.exit(f"open net: no routed net {name} in {source}")
text = text[:match.start()] + match.group(1) + " ;" + text[match.end():]

open(target, "w").write(text)
print(f"open net: wires of {name} taken out, wrote {target}")
