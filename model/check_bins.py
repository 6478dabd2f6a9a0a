#!/usr/bin/env python3
# ============================================================================
# check_bins.py
# Tone placement check of the tree's bin order
# ============================================================================

"""Puts tones at bin centres and checks that each lands in its own bin.

The case comes from a reading of the plan: tones at +35.2 and +105.5 MHz
inside stage-1 bin 0 must end in two different stage-3 bins. Every stage is
checked the same way, with a tone at the centre of each bin, down to
STAGES of the package. Past six stages the two deepest stages take a fixed
sample of their bins, to keep the run near half a minute. Run with
--plan-shift to apply the plan's original shift of (+-j)^n at every stage,
which must fail.
"""

import cmath
import math
import random
import sys

import tree_model

RATE_MHZ = 562.5
SAMPLES = 2048
SETTLE = 256
FULL_STAGES = 6
SAMPLED_BINS = 16


def centre(stage, bin_index):
    """Bin centre in MHz, relative to the antenna band centre."""
    if stage == 1:
        return RATE_MHZ / 4 if bin_index == 0 else -RATE_MHZ / 4
    branches = 1 << (stage - 1)
    parent = centre(stage - 1, bin_index % branches)
    step = RATE_MHZ / (1 << (stage + 1))
    return parent + step if bin_index < branches else parent - step


def tone(frequencies, amplitude=6000):
    samples = []
    for n in range(SAMPLES):
        value = sum(cmath.exp(2j * math.pi * f / RATE_MHZ * n) for f in frequencies)
        samples.append((round(amplitude * value.real), round(amplitude * value.imag)))
    return samples


def power(values, stage):
    skip = SETTLE >> (stage - 1)
    tail = values[skip:]
    return sum(i * i + q * q for i, q in tail) / max(len(tail), 1)


def plan_shift_sums(y, m):
    """Stage sums with the plan's quarter-of-input-rate shift, for --plan-shift."""
    def past(k):
        return y[2 * m - k] if 2 * m - k >= 0 else (0, 0)

    taps = {0: 18, 2: -73, 4: 311, 5: 512, 6: 311, 8: -73, 10: 18}
    upper = (0, 0)
    lower = (0, 0)
    for k, h in taps.items():
        x = past(k)
        upper = tree_model.add(upper, tree_model.scale(h, tree_model.rotate(x, k, +1)))
        lower = tree_model.add(lower, tree_model.scale(h, tree_model.rotate(x, k, -1)))
    return tree_model.rotate(upper, 2 * m, -1), tree_model.rotate(lower, 2 * m, +1)


def bins_to_check(stage, stages):
    count = 1 << stage
    if stages <= FULL_STAGES or stage < stages - 1:
        return list(range(count))
    # first and last bin of each half, the rest drawn
    ends = {0, count // 2 - 1, count // 2, count - 1}
    rest = sorted(random.Random(stage).sample(sorted(set(range(count)) - ends), SAMPLED_BINS - len(ends)))
    return sorted(ends) + rest


def check(stages):
    failures = 0
    for stage in range(1, stages + 1):
        chosen = bins_to_check(stage, stages)
        if len(chosen) < 1 << stage:
            print(f"stage {stage}: {len(chosen)} of {1 << stage} bins")
        for bin_index in chosen:
            f = centre(stage, bin_index)
            links = tree_model.run_stages(tone([f]), stages=stage)[stage]
            powers = [power(values, stage) for values in links]
            best = max(range(len(powers)), key=powers.__getitem__)
            if best != bin_index:
                failures += 1
                print(f"FAIL stage {stage} tone {f:+.3f} MHz lands in bin {best}, expected {bin_index}")
    return failures


def check_review_case():
    low = centre(1, 0) + 35.15625
    high = centre(1, 0) + 105.46875
    links = tree_model.run_stages(tone([low, high]), stages=3)[3]
    powers = [power(values, 3) for values in links]
    ranked = sorted(range(len(powers)), key=powers.__getitem__, reverse=True)
    found = sorted(ranked[:2])
    expected = sorted(b for b in range(8) for f in (low, high) if abs(centre(3, b) - f) < 1e-9)
    print(f"review case: tones {low:.3f} and {high:.3f} MHz in stage-3 bins {found}, expected {expected}")
    return 0 if found == expected else 1


def main():
    if "--plan-shift" in sys.argv:
        tree_model.decimating_sums = plan_shift_sums
    failures = check(tree_model.STAGES) + check_review_case()
    print(f"{'FAIL' if failures else 'PASS'}: {failures} misplaced tones")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
