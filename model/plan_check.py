# ============================================================================
# plan_check.py
# Channel plan legality and merge FIFO bound
# ============================================================================

"""Checks channel plans against the legal rule and bounds the FIFOs.

A plan holds one select map per partition (flat entry to 7-bit value). The
merge FIFO is simulated cycle by cycle with link_ready high: space is judged
at the start of a cycle, the tagged samples of a cycle enter in stage order,
and the link register takes the head of a non-empty FIFO in every cycle.
Stage s emits bin j in cycles j + o_s modulo 2^s, and every relative alignment
o_s of the stages is tried. The top FIFOs are then fed from the partition
links, with every alignment of the four partitions, and drained by a
round-robin arbiter at one word per cycle.
"""

import argparse
import itertools
import sys
from fractions import Fraction

from tree_model import STAGES, entry_index, entry_stage_bin

MERGE_DEPTH = 1 << (STAGES - 1)
LINK_FIFO_DEPTH = 32
CHANNELS = 64
PERIOD = 1 << STAGES


# ----------------------------------------------------------------------------
# Legal rule
# ----------------------------------------------------------------------------

def selected_bins(select_map):
    bins = {}
    for entry, value in select_map.items():
        if value & 0x40:
            stage, bin_index = entry_stage_bin(entry)
            bins.setdefault(stage, []).append(bin_index)
    return bins


def plan_rate(plan):
    rate = Fraction(0)
    for select_map in plan:
        for stage, bins in selected_bins(select_map).items():
            rate += Fraction(len(bins), 1 << stage)
    return rate


def plan_channels(plan):
    channels = set()
    for select_map in plan:
        for value in select_map.values():
            if value & 0x40:
                channels.add(value & 0x3F)
    return channels


def is_legal(plan):
    return len(plan_channels(plan)) <= CHANNELS and plan_rate(plan) <= 1


# ----------------------------------------------------------------------------
# Merge FIFO
# ----------------------------------------------------------------------------

def arrivals(bins, offsets, period=PERIOD):
    pattern = [0] * period
    for stage, selected in bins.items():
        step = 1 << stage
        for j in selected:
            for t in range((j + offsets[stage]) % step, period, step):
                pattern[t] += 1
    return pattern


def merge_run(pattern, cycles, depth=MERGE_DEPTH):
    """Occupancy and link transfers of the merge FIFO for a repeating pattern."""
    occupancy = 0
    worst = 0
    drops = 0
    link = []
    period = len(pattern)
    for t in range(cycles):
        offered = pattern[t % period]
        accepted = min(offered, depth - occupancy)
        drops += offered - accepted
        leaving = 1 if occupancy > 0 else 0
        worst = max(worst, occupancy + accepted)
        occupancy += accepted - leaving
        link.append(leaving)
    return worst, drops, link


def stage_alignments(bins):
    used = sorted(bins)
    if not used:
        yield {}
        return
    # a common shift of all stages changes nothing, so the deepest is fixed
    ranges = [range(1 << s) for s in used[:-1]] + [range(1)]
    for combo in itertools.product(*ranges):
        yield dict(zip(used, combo))


def merge_bound(select_map):
    bins = selected_bins(select_map)
    best = (-1, None, 0)
    for offsets in stage_alignments(bins):
        worst, drops, _ = merge_run(arrivals(bins, offsets), 3 * PERIOD)
        if worst > best[0] or drops > best[2]:
            best = (max(worst, best[0]), offsets, max(drops, best[2]))
    return best


def realign_bound(select_map, gap):
    """Worst occupancy when a re-alignment restarts every stage's bin order.

    With gap false each stage ends the old sequence and starts the new one at
    bin 0 without a pause, which bounds every flush timing. With gap true all
    stages stop at the restart cycle and resume after their own delay o_s, as
    a flush of the stage pipelines does.
    """
    bins = selected_bins(select_map)
    best = (-1, None, None, 0)
    for offsets in stage_alignments(bins):
        for restart in range(0, PERIOD, 2):
            start = 2 * PERIOD + restart
            pattern = [0] * (start + 3 * PERIOD)
            for stage, selected in bins.items():
                step = 1 << stage
                delay = offsets[stage]
                for t in range(len(pattern)):
                    if t < delay:
                        continue
                    if gap and t < start:
                        phase = (t - delay) % step
                    elif gap and t < start + delay:
                        continue
                    elif t - delay < start:
                        phase = (t - delay) % step
                    else:
                        phase = (t - delay - start) % step
                    if phase in selected:
                        pattern[t] += 1
            worst, drops, _ = merge_run(pattern, len(pattern))
            if worst > best[0] or drops > best[3]:
                best = (max(worst, best[0]), offsets, restart, max(drops, best[3]))
    return best


# ----------------------------------------------------------------------------
# Top link FIFOs
# ----------------------------------------------------------------------------

def link_pattern(select_map, offsets):
    bins = selected_bins(select_map)
    _, _, link = merge_run(arrivals(bins, offsets), 3 * PERIOD)
    # one cycle through the link register, steady state in the last period
    tail = link[2 * PERIOD:]
    return tail[-1:] + tail[:-1]


def round_robin(patterns, shifts, depth=LINK_FIFO_DEPTH):
    count = len(patterns)
    occupancy = [0] * count
    worst = [0] * count
    overflow = 0
    last = count - 1
    for t in range(3 * PERIOD):
        served_now = None
        ready = [p for p in range(count) if occupancy[p] > 0]
        if ready:
            order = [(last + 1 + k) % count for k in range(count)]
            served = next(p for p in order if occupancy[p] > 0)
            occupancy[served] -= 1
            last = served
            served_now = served
        for p in range(count):
            if patterns[p][(t - shifts[p]) % PERIOD]:
                if occupancy[p] == depth:
                    overflow += 1
                else:
                    occupancy[p] += 1
                worst[p] = max(worst[p], occupancy[p] + (1 if served_now == p else 0))
    return worst, overflow


def total_queue(patterns, shifts):
    # all link FIFOs together, drained at one word per cycle
    queued = 0
    worst = 0
    for t in range(3 * PERIOD):
        leaving = 1 if queued > 0 else 0
        arriving = 0
        for pattern, shift in zip(patterns, shifts):
            arriving += pattern[(t - shift) % PERIOD]
        worst = max(worst, queued + arriving)
        queued += arriving - leaving
    return worst


def top_bound(plan, offsets, exact=16):
    """Link FIFO bound over every alignment of the partitions.

    The sum of the four FIFOs bounds each one and is searched over all
    alignments. The round-robin arbiter is then simulated exactly for the
    alignments with the largest sums.
    """
    patterns = [link_pattern(select_map, offsets) for select_map in plan]
    active = [p for p in range(len(plan)) if any(patterns[p])]
    if not active:
        return 0, [0] * len(plan), None, 0
    used = max(max(selected_bins(m)) for m in plan if selected_bins(m))
    period = 1 << used
    shift_ranges = [range(period) if p in active[1:] else range(1) for p in range(len(plan))]
    ranked = []
    for shifts in itertools.product(*shift_ranges):
        ranked.append((total_queue(patterns, shifts), shifts))
    ranked.sort(reverse=True)
    total = ranked[0][0]
    best = ([0] * len(plan), None, 0)
    for _, shifts in ranked[:exact]:
        worst, overflow = round_robin(patterns, shifts)
        if max(worst) > max(best[0]) or overflow > best[2]:
            best = (worst, shifts, max(overflow, best[2]))
    return total, best[0], best[1], best[2]


# ----------------------------------------------------------------------------
# Plans of the design review
# ----------------------------------------------------------------------------

def make_map(entries, first_channel=0):
    return {entry: 0x40 | ((first_channel + k) & 0x3F) for k, entry in enumerate(entries)}


def review_plans():
    plans = {}
    plans["R3 22 stage-6 and 21 stage-5 bins in the first slots"] = [
        make_map([entry_index(6, j) for j in range(22)] + [entry_index(5, j) for j in range(21)]),
        {}, {}, {}]
    plans["R3 stage-1 bin 0 and stage-6 bins 0 to 31"] = [
        make_map([entry_index(1, 0)] + [entry_index(6, j) for j in range(32)]), {}, {}, {}]
    plans["R2 16 stage-5 bins in each partition"] = [
        make_map([entry_index(5, j) for j in range(16)], 16 * p) for p in range(4)]
    plans["R2 legal share, 8 stage-5 bins in each partition"] = [
        make_map([entry_index(5, j) for j in range(8)], 8 * p) for p in range(4)]
    plans["stage-6 bins 0 to 15 in each partition"] = [
        make_map([entry_index(6, j) for j in range(16)], 16 * p) for p in range(4)]
    return plans


def report(name, plan, top=True, realign=False, out=sys.stdout):
    rate = plan_rate(plan)
    legal = is_legal(plan)
    print(f"{name}", file=out)
    print(f"  rate {float(rate):.4f} samples per cycle ({rate}), "
          f"{len(plan_channels(plan))} channels, {'legal' if legal else 'ILLEGAL'}", file=out)
    worst_map = max(plan, key=lambda m: len(selected_bins(m)))
    occupancy, offsets, drops = merge_bound(worst_map)
    print(f"  merge FIFO worst occupancy {occupancy} of {MERGE_DEPTH}, drops {drops}, "
          f"stage alignment {offsets}", file=out)
    result = {"legal": legal, "rate": rate, "merge": occupancy, "merge_drops": drops}
    if realign:
        for gap, label in ((True, "stages flushed"), (False, "no pause")):
            occupancy, offsets, restart, drops = realign_bound(worst_map, gap)
            print(f"  after a re-alignment, {label}: worst occupancy {occupancy}, drops {drops}, "
                  f"alignment {offsets}, restart phase {restart}", file=out)
            result[f"realign {label}"] = (occupancy, drops)
    if top and legal:
        _, offsets, _ = merge_bound(worst_map)
        total, worst, shifts, overflow = top_bound(plan, offsets)
        print(f"  link FIFOs: sum of all four at most {total}, round robin worst {worst} "
              f"of {LINK_FIFO_DEPTH}, overflow {overflow}, partition shifts {shifts}", file=out)
        result["top"] = max(worst)
        result["top_total"] = total
        result["top_overflow"] = overflow or (total > LINK_FIFO_DEPTH and max(worst) > LINK_FIFO_DEPTH)
    return result


def self_test():
    # a burst past the depth must show as drops
    burst = {entry_index(6, j): 0x40 | (j & 0x3F) for j in range(40)}
    burst.update({entry_index(5, j): 0x40 | (j & 0x3F) for j in range(32)})
    occupancy, _, drops = merge_bound(burst)
    assert occupancy == MERGE_DEPTH and drops > 0, (occupancy, drops)
    assert not is_legal([{entry_index(1, 0): 0x40, entry_index(1, 1): 0x41,
                          entry_index(6, 0): 0x42}])
    assert is_legal([{entry_index(1, 0): 0x40, entry_index(1, 1): 0x41}])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--no-top", action="store_true", help="skip the link FIFO search")
    args = parser.parse_args()
    self_test()
    failed = False
    for name, plan in review_plans().items():
        result = report(name, plan, top=not args.no_top, realign=name.startswith("R3"))
        if result["legal"] and (result["merge_drops"] or result.get("top_overflow")):
            failed = True
    print("PLAN CHECK FAIL" if failed else "PLAN CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
