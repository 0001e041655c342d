#!/usr/bin/env python3
# Bank map backlog sweep
import sys
from fractions import Fraction
import numpy as np

BANKS = 8
LANES = 16


def bank_of(bins):
    return (bins ^ (bins >> 3) ^ (bins >> 6) ^ (bins >> 9)) & 7


def backlog(positions_256, width_log2):
    # Place each apex at its nearest sample, bin it from the position with fraction
    positions_256 = np.asarray(positions_256, dtype=np.int64)
    samples = (positions_256 + 128) >> 8
    bins = positions_256 >> (8 + width_log2)
    keep = (bins >= 0) & (bins < 8192)
    samples = samples[keep]
    bins = bins[keep]
    cycles = samples // LANES
    total = int(cycles.max()) + 2 if len(cycles) else 1
    worst = 0
    worst_per_word = 0
    for bank in range(BANKS):
        arrivals = np.bincount(cycles[bank_of(bins) == bank], minlength=total)
        if len(arrivals):
            worst_per_word = max(worst_per_word, int(arrivals.max()))
        # Lindley recursion: occupancy after the writes of each cycle
        step = np.concatenate(([0], arrivals[:-1] - 1))
        running = np.cumsum(step)
        before = running - np.minimum.accumulate(np.minimum(running, 0))
        occupancy = before + arrivals
        worst = max(worst, int(occupancy.max()))
    return worst, worst_per_word


def fixed(spacing, width_log2, phase):
    # Apex centres at phase + k * spacing samples, over one extraction
    length = 8192 * (1 << width_log2) + 16
    count = int(length / spacing) + 1
    k = np.arange(count, dtype=np.int64)
    num = spacing.numerator
    den = spacing.denominator
    return (256 * (phase * den + k * num)) // den


def random_gaps(count, rng, kind):
    if kind == "geometric":
        return 2 + rng.geometric(1.0 / 7.0, size=count) - 1
    return rng.integers(2, 15, size=count)


def main():
    spacings = [Fraction(s) for s in range(8, 18)] + [Fraction(64, 7), Fraction(73, 8)]
    print("fixed spacings, worst backlog over phases")
    table = {}
    for spacing in spacings:
        row = []
        for width_log2 in range(5):
            worst = 0
            for phase_step in range(16):
                phase = Fraction(phase_step, 16) * spacing
                positions = fixed(spacing, width_log2, phase)
                value, _ = backlog(positions, width_log2)
                worst = max(worst, value)
            row.append(worst)
        table[spacing] = row
        print(f"  spacing {str(spacing):>5}: W=1,2,4,8,16 -> {row}")
        sys.stdout.flush()
    fixed_worst = max(max(r) for r in table.values())
    print(f"fixed worst backlog {fixed_worst}")

    rng = np.random.default_rng(1)
    for kind in ("geometric", "uniform"):
        for width_log2 in range(5):
            worst = 0
            apexes = 0
            for extraction in range(40 if width_log2 < 3 else 10):
                length = 8192 * (1 << width_log2) + 16
                gaps = random_gaps(length // 4, rng, kind)
                centres = np.cumsum(gaps) + rng.integers(0, 8)
                centres = centres[centres < length]
                offsets = rng.integers(-127, 128, size=len(centres))
                positions = 256 * centres + offsets
                value, _ = backlog(positions, width_log2)
                worst = max(worst, value)
                apexes += len(centres)
            print(f"random {kind:9s} W={1 << width_log2:2d}: {apexes} apexes, worst backlog {worst}")
            sys.stdout.flush()


def long_draw():
    # Draw many extractions at each width and keep the worst backlog of each
    rng = np.random.default_rng(7)
    for kind in ("geometric", "uniform"):
        for width_log2 in range(5):
            length = 8192 * (1 << width_log2) + 16
            extractions = max(20, 3200 >> width_log2)
            worst = 0
            apexes = 0
            for extraction in range(extractions):
                gaps = random_gaps(length // 4, rng, kind)
                centres = np.cumsum(gaps) + rng.integers(0, 8)
                centres = centres[centres < length]
                positions = 256 * centres + rng.integers(-127, 128, size=len(centres))
                value, _ = backlog(positions, width_log2)
                worst = max(worst, value)
                apexes += len(centres)
            print(f"long {kind:9s} W={1 << width_log2:2d}: {apexes} apexes, worst backlog {worst}")
            sys.stdout.flush()


if __name__ == "__main__":
    if "--long" in sys.argv:
        long_draw()
    else:
        main()
