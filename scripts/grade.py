#!/usr/bin/env python3
"""Speed grades of the block: one layout, one constraints file per mode, and a
sign-off configuration per grade that gives the core period.

  grade.py period CONFIG          print the core period of CONFIG's functional mode
  grade.py design BASE PERIOD     print BASE's design description with the core
                                  clock at PERIOD (generates design_125.json)
  grade.py check CONFIG...        each grade agrees with itself and with the base

The core period lives in the functional mode's variable CORE_PERIOD_NS of each
configuration. The check fails when a grade's design description, its locked
limit or its generated design description disagrees with that period, or when
anything it reads is missing or unparsed.
"""

import json
import sys
import tomllib

CORE_CLOCK = "core_clk"
BASE_DESIGN = "design.json"


class GradeError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise GradeError(f"cannot read {path}: {error}")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise GradeError(f"cannot read {path}: {error}")


def core_period(config_path):
    """The core period of a configuration's functional mode, as its text."""
    config = read_toml(config_path)
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1:
        raise GradeError(f"{config_path}: expected one functional mode, found {len(modes)}")
    text = modes[0].get("vars", {}).get("CORE_PERIOD_NS")
    if text is None:
        raise GradeError(f"{config_path}: the functional mode has no CORE_PERIOD_NS")
    try:
        value = float(text)
    except ValueError:
        raise GradeError(f"{config_path}: CORE_PERIOD_NS '{text}' is not a number")
    if not 1.0 <= value <= 100.0:
        raise GradeError(f"{config_path}: CORE_PERIOD_NS {value} ns is out of range")
    return text


def design_for(base, period):
    """A grade's design description: the base with the core clock at the period."""
    design = json.loads(json.dumps(base))
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CORE_CLOCK]
    if len(clocks) != 1:
        raise GradeError(f"the base design description has {len(clocks)} clocks on {CORE_CLOCK}")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
    return design


def design_text(design):
    return json.dumps(design, indent=2) + "\n"


def check(config_paths):
    base = read_json(BASE_DESIGN)
    failures = []
    for path in config_paths:
        period = float(core_period(path))
        config = read_toml(path)
        includes = config.get("include", [])
        includes = [includes] if isinstance(includes, str) else includes
        design_path = config.get("design")
        if not design_path:
            raise GradeError(f"{path}: no design description")
        design = read_json(design_path)
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CORE_CLOCK]
        if len(clocks) != 1:
            raise GradeError(f"{design_path}: {len(clocks)} clocks on {CORE_CLOCK}")
        for key in ("period_ns", "target_ns"):
            if clocks[0].get(key) != period:
                failures.append(f"{path}: {design_path} gives {CORE_CLOCK} {key} {clocks[0].get(key)}, "
                                f"the functional mode {period}")
        if design_path != BASE_DESIGN and design != design_for(base, period):
            failures.append(f"{path}: {design_path} is not {BASE_DESIGN} with {CORE_CLOCK} at {period} ns "
                            f"(make grade-design writes it)")
        limits = [read_toml(name) for name in includes if name.endswith(".limits.toml")]
        if len(limits) != 1:
            raise GradeError(f"{path}: expected one included limits file, found {len(limits)}")
        bound = None
        for clock in limits[0].get("timing", {}).get("clock", []):
            if clock.get("name") in ("*", CORE_CLOCK) and "period_ns" in clock:
                bound = clock["period_ns"]
                break
        if bound is None:
            raise GradeError(f"{path}: its limits give no period for {CORE_CLOCK}")
        if period != bound:
            failures.append(f"{path}: the functional mode's period {period} ns is not the limit's {bound} ns")
        print(f"grade: {path}: {CORE_CLOCK} {period} ns, {design_path}, limit {bound} ns")
    return failures


def main(argv):
    if len(argv) < 2:
        raise GradeError(__doc__.strip())
    command = argv[1]
    if command == "period" and len(argv) == 3:
        print(core_period(argv[2]))
        return 0
    if command == "design" and len(argv) == 4:
        sys.stdout.write(design_text(design_for(read_json(argv[2]), argv[3])))
        return 0
    if command == "check" and len(argv) >= 3:
        failures = check(argv[2:])
        for failure in failures:
            print(f"grade: FAIL, {failure}")
        if failures:
            return 1
        print(f"grade: PASS, {len(argv) - 2} configurations agree")
        return 0
    raise GradeError(__doc__.strip())


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except GradeError as error:
        print(f"grade: FAIL, {error}")
        sys.exit(1)
