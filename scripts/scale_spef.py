#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor.

The kit's extraction rules are nominal only, and sign-off times the slow
corner with 1.12 times their capacitance and the fast corner with 0.88 times.
The flow's own timing on the routed design reads the same scaled values.
"""

import sys


def main():
    if len(sys.argv) != 4:
        print("scale spef: FAIL, give the input, the output and the factor")
        sys.exit(1)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    nets = 0
    values = 0
    try:
        with open(source) as reader, open(target, "w") as writer:
            for line in reader:
                fields = line.split()
                if fields and fields[0].startswith("*"):
                    keyword = fields[0]
                    if keyword == "*D_NET" and len(fields) == 3:
                        fields[2] = f"{float(fields[2]) * factor:.6g}"
                        line = " ".join(fields) + "\n"
                        nets += 1
                        section = None
                    elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                        section = keyword
                elif section == "*CAP" and len(fields) in (3, 4):
                    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
                    values += 1
                writer.write(line)
    except (OSError, ValueError) as error:
        print(f"scale spef: FAIL, {error}")
        sys.exit(1)
    if nets == 0 or values == 0:
        print(f"scale spef: FAIL, no nets or capacitances found in {source}")
        sys.exit(1)
    print(f"scale spef: {nets} nets, {values} capacitances times {factor} into {target}")


if __name__ == "__main__":
    main()
