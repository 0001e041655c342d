#!/usr/bin/env python3
# Netlist port removal

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("remove_ports: FAIL, give the netlist, the top, the output file and the ports")
    source, top, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    try:
        text = open(source).read()
    except OSError as error:
        sys.exit(f"remove_ports: FAIL, netlist not read: {error}")

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: FAIL, module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports: FAIL, {top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Turn each removed output into a plain wire
    body_start = text.index(");", header.start()) + 2
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: FAIL, {count} output declarations of {port}")
    text = text[:body_start] + body + text[body_end:]

    open(target, "w").write(text)
    print(f"remove_ports: {len(ports)} ports removed from {top}, wrote {target}")


if __name__ == "__main__":
    main()
