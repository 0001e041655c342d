#!/usr/bin/env python3
# Routed design check against the open items

import fnmatch
import os
import re
import sys

NAME = "event_processor"
failures = []


def read_pending(path):
    """Keys of the open items in a pending list."""
    keys = []
    if os.path.isfile(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_flow.py BUILD_DIR signoff/pending")
    build_dir, pending_path = sys.argv[1], sys.argv[2]
    groute_path = os.path.join(build_dir, "5_1_groute.log")
    log_path = os.path.join(build_dir, "5_4_wires.log")
    for path in (groute_path, log_path):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  missing log {path}")
    pending = read_pending(pending_path)
    text = open(log_path).read()
    print(f"check: reading {groute_path} and {log_path}, {len(pending)} open items")

    def judge(ok, item, what):
        key = f"{NAME}:{item}"
        listed = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        if ok:
            print(f"ok    {what}")
        elif listed:
            print(f"OPEN  {what} (signoff/pending: {listed[0]})")
        else:
            print(f"FAIL  {what}")
            failures.append(what)

    # Global route overflow, which the router reports only where there is some
    groute = open(groute_path).read()
    if "groute: saved" not in groute:
        judge(False, "flow:groute", "global route did not finish")
    over = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", groute)
    failed = "GRT-0116" in groute
    tracks = int(over[-1][1]) if over else 0
    ok = not over and not failed
    listed = [row for row in pending if row == "groute_overflow"]
    if ok:
        print("ok    global route without overflow")
    elif listed:
        print(f"OPEN  global route overflow of {tracks} tracks (signoff/pending: groute_overflow)")
    else:
        print(f"FAIL  global route overflow of {tracks} tracks")
        failures.append("global route overflow")

    # Counts that the route stage prints
    counts = {}
    for label in ("router violations left", "unrouted nets", "wiring faults", "antenna violations",
                  "placement faults", "unconnected supply nets", "router markers in the database"):
        found = re.findall(rf"^route: (\d+) {label}$", text, re.M)
        if not found:
            judge(False, "flow:" + label.replace(" ", "_"), f"no line 'route: N {label}' in the log")
            continue
        counts[label] = int(found[-1])
    if "router violations left" in counts:
        judge(counts["router violations left"] == 0, "routing:rules/router",
              f"{counts['router violations left']} router violations")
    if "router markers in the database" in counts:
        judge(counts["router markers in the database"] == 0, "routing:rules/router",
              f"{counts['router markers in the database']} router markers in the database")
    if "unrouted nets" in counts:
        judge(counts["unrouted nets"] == 0, "routing:opens", f"{counts['unrouted nets']} unrouted nets")
    if "wiring faults" in counts:
        judge(counts["wiring faults"] == 0, "routing:opens", f"{counts['wiring faults']} wiring faults")
    if "antenna violations" in counts:
        judge(counts["antenna violations"] == 0, "antenna:nets", f"{counts['antenna violations']} antenna violations")
    if "placement faults" in counts:
        judge(counts["placement faults"] == 0, "placement:legal", f"{counts['placement faults']} placement faults")
    if "unconnected supply nets" in counts:
        judge(counts["unconnected supply nets"] == 0, "grid:connected",
              f"{counts['unconnected supply nets']} unconnected supply nets")

    # Pins over a slew or load limit, as sign-off extracts and times them
    over = re.findall(r"^wires: (\d+) pins over a slew or load limit at (slow|fast)$", text, re.M)
    if len(over) != 2:
        judge(False, "flow:wires", "no line 'wires: N pins over a slew or load limit' for each corner in the log")
    for count, corner in over:
        judge(int(count) == 0, "electrical:limits", f"{count} pins over a slew or load limit at {corner}")

    # Slack of each clock, setup at the slow corner and hold at both
    lines = re.findall(r"^timing: 5_4_wires (\S+) (setup|hold) (slow|fast) WNS (\S+) ns TNS (\S+) ns", text, re.M)
    if not lines:
        judge(False, "slack:report", "no routed timing lines in the log")
    for clock, check, corner, worst, total in lines:
        judge(float(worst) >= 0, f"slack:{check}/func/{corner}",
              f"{clock} {check} at {corner}: WNS {worst} ns, TNS {total} ns")

    print(f"check: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
