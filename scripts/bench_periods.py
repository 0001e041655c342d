#!/usr/bin/env python3
"""Bench runs at several core periods

  bench_periods.py --out DIR --plain BENCH --late BENCH [--jobs N] PERIOD...

Runs every bench run of design.json with the plain bench, and every run of the
late-synchroniser extra bench of signoff/event_processor_common.toml with the
late one, at each core period, and then asks the phase searches of the plain
bench for phases that cannot occur. A run passes when its last line is BENCH
PASS and it prints no BENCH FAIL; a late run must also print its count of late
changes. A trial passes when the run's last BENCH line is the search's own
failure.
"""

import argparse
import json
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

LATE_DEFINE = "EP_LATE_SYNC"
LATE_COUNT = "synchroniser input changes resolved one cycle late"
TIME_LIMIT = 600
TRIALS = [
    ("+phase_trial=1", "phase search trial: no time 1.0 ns after a link edge and"),
    ("+phase_trial=2", "phase search trial: no link reset released in phase bin 16 of 16 of core_clk"),
]


def run_names(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def bench_lines(text):
    # Skip the simulator's own closing report
    return [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]


def simulate(binary, plusargs, log):
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            code = subprocess.run([binary] + plusargs.split(), stdout=out, stderr=subprocess.STDOUT,
                                  timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        code = None
    with open(log) as log_file:
        text = log_file.read()
    return code, text, time.monotonic() - start


def judge_run(job):
    build, binary, plusargs, period, log = job
    code, text, seconds = simulate(binary, f"{plusargs} +period_ns={period}", log)
    lines = bench_lines(text)
    if code is None:
        verdict = f"FAIL, no end within {TIME_LIMIT} s"
    elif any(line.startswith("BENCH FAIL") for line in lines):
        verdict = "FAIL, " + next(line for line in lines if line.startswith("BENCH FAIL"))
    elif not lines or lines[-1] != "BENCH PASS":
        verdict = "FAIL, last line is not BENCH PASS"
    elif build == "late" and LATE_COUNT not in text:
        verdict = "FAIL, no count of late changes"
    else:
        verdict = "PASS"
    print(f"bench periods: {plusargs} at {period} ns, {build}: {verdict} ({seconds:.1f} s)", flush=True)
    return build, period, verdict == "PASS", seconds


def judge_trial(binary, plusargs, message, period, log):
    code, text, seconds = simulate(binary, f"{plusargs} +period_ns={period}", log)
    verdicts = [line for line in bench_lines(text) if line.startswith("BENCH ")]
    if code is None:
        verdict = f"FAIL, no end within {TIME_LIMIT} s"
    elif not verdicts or not verdicts[-1].startswith("BENCH FAIL") or message not in verdicts[-1]:
        verdict = f"FAIL, the run does not end with '{message}'"
    else:
        verdict = "PASS, " + verdicts[-1]
    print(f"bench periods: trial {plusargs} at {period} ns: {verdict}", flush=True)
    return verdict.startswith("PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--plain", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("periods", nargs="+")
    options = parser.parse_args()

    # runs of the bench and of the late extra bench
    with open("design.json") as design:
        plain_runs = json.load(design)["bench"]["plusargs"]
    with open("signoff/event_processor_common.toml", "rb") as config:
        extra = tomllib.load(config).get("extra_bench", [])
    late_runs = [args for bench in extra if LATE_DEFINE in bench.get("defines", []) for args in bench["plusargs"]]
    if not plain_runs or len(late_runs) != len(plain_runs):
        print(f"bench periods: FAIL, {len(plain_runs)} bench runs and {len(late_runs)} late runs")
        return 1

    jobs = []
    for period in options.periods:
        for build, binary, runs in (("plain", options.plain, plain_runs), ("late", options.late, late_runs)):
            for plusargs in runs:
                log = f"{options.out}/{build}_{period}_{run_names(plusargs)}.log"
                jobs.append((build, binary, plusargs, period, log))
    print(f"bench periods: {len(jobs)} runs at {', '.join(options.periods)} ns, {options.jobs} at a time", flush=True)
    with ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(judge_run, jobs))

    # run times, the sum of each set
    for period in options.periods:
        for build in ("plain", "late"):
            total = sum(seconds for b, p, _, seconds in results if b == build and p == period)
            print(f"bench periods: {build} runs at {period} ns took {total:.1f} s together")

    trials = [judge_trial(options.plain, plusargs, message, options.periods[-1], f"{options.out}/trial_{index + 1}.log")
              for index, (plusargs, message) in enumerate(TRIALS)]
    failed = sum(1 for _, _, passed, _ in results if not passed)
    if failed or not all(trials):
        print(f"bench periods: FAIL, {failed} of {len(results)} runs failed, {trials.count(False)} trials not seen to fail")
        return 1
    print(f"bench periods: PASS, {len(results)} runs and {len(trials)} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main())
