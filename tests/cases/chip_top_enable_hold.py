#!/usr/bin/env python3
# Port slack table with one port's hold slack set below zero

import csv
import sys

source, target, name, slack = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
with open(source) as table:
    rows = list(csv.DictReader(table))
    fields = list(rows[0].keys()) if rows else []

# Set the port's hold slack
found = 0
for row in rows:
    if row["port"] == name:
        row["hold_ns"] = slack
        found += 1
if found != 1:
    sys.exit(f"enable hold: {found} rows for {name} in {source}")

with open(target, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=fields)
    writer.writeheader()
    writer.writerows(rows)
print(f"enable hold: {name} hold slack set to {slack} ns in {target}")
