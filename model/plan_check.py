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
o_s of the stages is tried, as well as the fixed offsets of the pipeline. The
top FIFOs are then fed from the partition links, with every alignment of the
four partitions, and drained by a round-robin arbiter at one word per cycle.
"""

import argparse
import itertools
import sys
from fractions import Fraction

import numpy

import tree_model
from tree_model import entry_index, entry_stage_bin

LINK_FIFO_DEPTH = 32
CHANNELS = 64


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


def plan_bin_count(plan):
    return sum(len(bins) for select_map in plan for bins in selected_bins(select_map).values())


def is_legal(plan):
    # each selected bin needs a channel of its own
    return (plan_bin_count(plan) <= CHANNELS and len(plan_channels(plan)) <= CHANNELS
            and plan_rate(plan) <= 1)


# ----------------------------------------------------------------------------
# Merge FIFO
# ----------------------------------------------------------------------------

def arrivals(bins, offsets, period):
    pattern = [0] * period
    for stage, selected in bins.items():
        step = 1 << stage
        for j in selected:
            for t in range((j + offsets[stage]) % step, period, step):
                pattern[t] += 1
    return pattern


def merge_run(pattern, cycles, depth):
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


def merge_bound(select_map, stages=tree_model.STAGES):
    bins = selected_bins(select_map)
    period = 1 << stages
    depth = tree_model.merge_depth(stages)
    best = (-1, None, 0)
    for offsets in stage_alignments(bins):
        worst, drops, _ = merge_run(arrivals(bins, offsets, period), 3 * period, depth)
        if worst > best[0] or drops > best[2]:
            best = (max(worst, best[0]), offsets, max(drops, best[2]))
    return best


def merge_at_offsets(select_map, stages=tree_model.STAGES):
    """Occupancy with the stage offsets of the pipeline."""
    bins = selected_bins(select_map)
    period = 1 << stages
    offsets = tree_model.stage_offsets(stages)
    worst, drops, _ = merge_run(arrivals(bins, offsets, period), 3 * period,
                                tree_model.merge_depth(stages))
    return worst, drops


def realign_bound(select_map, gap, stages=tree_model.STAGES):
    """Worst occupancy when a re-alignment restarts every stage's bin order.

    With gap false each stage ends the old sequence and starts the new one at
    bin 0 without a pause, which bounds every flush timing. With gap true all
    stages stop at the restart cycle and resume after their own delay o_s, as
    a flush of the stage pipelines does.
    """
    bins = selected_bins(select_map)
    period = 1 << stages
    depth = tree_model.merge_depth(stages)
    best = (-1, None, None, 0)
    for offsets in stage_alignments(bins):
        for restart in range(0, period, 2):
            start = 2 * period + restart
            pattern = [0] * (start + 3 * period)
            for stage, selected in bins.items():
                step = 1 << stage
                delay = offsets[stage]
                chosen = set(selected)
                for t in range(delay, len(pattern)):
                    if gap and t < start:
                        phase = (t - delay) % step
                    elif gap and t < start + delay:
                        continue
                    elif t - delay < start:
                        phase = (t - delay) % step
                    else:
                        phase = (t - delay - start) % step
                    if phase in chosen:
                        pattern[t] += 1
            worst, drops, _ = merge_run(pattern, len(pattern), depth)
            if worst > best[0] or drops > best[3]:
                best = (max(worst, best[0]), offsets, restart, max(drops, best[3]))
    return best


# ----------------------------------------------------------------------------
# Top link FIFOs
# ----------------------------------------------------------------------------

def link_pattern(select_map, offsets, stages):
    bins = selected_bins(select_map)
    period = 1 << stages
    _, _, link = merge_run(arrivals(bins, offsets, period), 3 * period, tree_model.merge_depth(stages))
    # one cycle through the link register, steady state in the last period
    tail = link[2 * period:]
    return tail[-1:] + tail[:-1]


def round_robin(patterns, shifts, depth=LINK_FIFO_DEPTH):
    count = len(patterns)
    period = len(patterns[0])
    occupancy = [0] * count
    worst = [0] * count
    overflow = 0
    last = count - 1
    for t in range(3 * period):
        served_now = None
        ready = [p for p in range(count) if occupancy[p] > 0]
        if ready:
            order = [(last + 1 + k) % count for k in range(count)]
            served = next(p for p in order if occupancy[p] > 0)
            occupancy[served] -= 1
            last = served
            served_now = served
        for p in range(count):
            if patterns[p][(t - shifts[p]) % period]:
                if occupancy[p] == depth:
                    overflow += 1
                else:
                    occupancy[p] += 1
                worst[p] = max(worst[p], occupancy[p] + (1 if served_now == p else 0))
    return worst, overflow


def total_queues(patterns, shift_table):
    """All link FIFOs together, drained at one word per cycle, for every row
    of shift_table (one shift per partition)."""
    period = len(patterns[0])
    table = numpy.asarray(patterns, dtype=numpy.int32)
    shifts = numpy.asarray(shift_table, dtype=numpy.int64)
    queued = numpy.zeros(len(shifts), dtype=numpy.int32)
    worst = numpy.zeros(len(shifts), dtype=numpy.int32)
    for t in range(3 * period):
        leaving = (queued > 0).astype(numpy.int32)
        arriving = numpy.zeros(len(shifts), dtype=numpy.int32)
        for p in range(len(patterns)):
            arriving += table[p][(t - shifts[:, p]) % period]
        numpy.maximum(worst, queued + arriving, out=worst)
        queued += arriving - leaving
    return worst


def top_bound(plan, offsets, stages=tree_model.STAGES, exact=16):
    """Link FIFO bound over every alignment of the partitions.

    The sum of the four FIFOs bounds each one and is searched over all
    alignments. The round-robin arbiter is then simulated exactly for the
    alignments with the largest sums.
    """
    patterns = [link_pattern(select_map, offsets, stages) for select_map in plan]
    active = [p for p in range(len(plan)) if any(patterns[p])]
    if not active:
        return 0, [0] * len(plan), None, 0
    used = max(max(selected_bins(m)) for m in plan if selected_bins(m))
    period = 1 << used
    shift_ranges = [range(period) if p in active[1:] else range(1) for p in range(len(plan))]
    shift_table = list(itertools.product(*shift_ranges))
    sums = total_queues(patterns, shift_table)
    order = numpy.argsort(-sums, kind="stable")
    total = int(sums[order[0]])
    best = ([0] * len(plan), None, 0)
    for index in order[:exact]:
        shifts = shift_table[index]
        worst, overflow = round_robin(patterns, shifts)
        if max(worst) > max(best[0]) or overflow > best[2]:
            best = (worst, shifts, max(overflow, best[2]))
    return total, best[0], best[1], best[2]


# ----------------------------------------------------------------------------
# Worst plans for the stage count
# ----------------------------------------------------------------------------

def make_map(entries, first_channel=0):
    return {entry: 0x40 | ((first_channel + k) & 0x3F) for k, entry in enumerate(entries)}


def deep_pair_plan(stages, deep_count, next_count):
    return make_map([entry_index(stages, j) for j in range(deep_count)]
                    + [entry_index(stages - 1, j) for j in range(next_count)])


def worst_deep_pair(stages=tree_model.STAGES):
    """Adjacent bins of the two deepest stages in the first slots.

    For every count of bins of the second deepest stage, the deepest stage
    takes as many bins as the rate and the channels allow, because more
    arrivals never shorten the queue. The count with the largest merge bound
    wins, and of equal bounds the one with more bins of the second stage.
    """
    best = None
    for next_count in range((1 << (stages - 1)) + 1):
        deep_count = min((1 << stages) - 2 * next_count, CHANNELS - next_count)
        if deep_count <= 0:
            continue
        plan = deep_pair_plan(stages, deep_count, next_count)
        occupancy = merge_bound(plan, stages)[0]
        if best is None or occupancy >= best[0]:
            best = (occupancy, deep_count, next_count)
    return best[1], best[2]


def stage1_deep_bins(stages=tree_model.STAGES):
    # stage-1 bin 0 takes one channel, the deepest stage the rest of the rate
    return min(1 << (stages - 1), CHANNELS - 1)


def worst_plans(stages=tree_model.STAGES):
    """Bins (stage, index) of the two worst single-partition plans."""
    deep_count, next_count = worst_deep_pair(stages)
    pair = [(stages, j) for j in range(deep_count)] + [(stages - 1, j) for j in range(next_count)]
    single = [(1, 0)] + [(stages, j) for j in range(stage1_deep_bins(stages))]
    return pair, single


def review_plans(stages=tree_model.STAGES):
    deep = stages
    near = stages - 1
    pair, single = worst_plans(stages)
    plans = {}
    deep_count = sum(1 for s, _ in pair if s == deep)
    plans[f"R3 {deep_count} stage-{deep} and {len(pair) - deep_count} stage-{near} bins "
          f"in the first slots"] = [make_map([entry_index(s, j) for s, j in pair]), {}, {}, {}]
    plans[f"R3 stage-1 bin 0 and stage-{deep} bins 0 to {len(single) - 2}"] = [
        make_map([entry_index(s, j) for s, j in single]), {}, {}, {}]
    count = 1 << (near - 1)
    plans[f"R2 {count} stage-{near} bins in each partition"] = [
        make_map([entry_index(near, j) for j in range(count)], count * p) for p in range(4)]
    count = 1 << (near - 2)
    plans[f"R2 legal share, {count} stage-{near} bins in each partition"] = [
        make_map([entry_index(near, j) for j in range(count)], count * p) for p in range(4)]
    count = min(1 << (deep - 2), CHANNELS // 4)
    plans[f"stage-{deep} bins 0 to {count - 1} in each partition"] = [
        make_map([entry_index(deep, j) for j in range(count)], count * p) for p in range(4)]
    return plans


def report(name, plan, stages=tree_model.STAGES, top=True, realign=False, out=sys.stdout):
    rate = plan_rate(plan)
    legal = is_legal(plan)
    depth = tree_model.merge_depth(stages)
    print(f"{name}", file=out)
    print(f"  rate {float(rate):.4f} samples per cycle ({rate}), "
          f"{plan_bin_count(plan)} bins, {'legal' if legal else 'ILLEGAL'}", file=out)
    worst_map = max(plan, key=lambda m: len(selected_bins(m)))
    occupancy, offsets, drops = merge_bound(worst_map, stages)
    fixed, fixed_drops = merge_at_offsets(worst_map, stages)
    print(f"  merge FIFO worst occupancy {occupancy} of {depth}, drops {drops}, "
          f"stage alignment {offsets}", file=out)
    print(f"  merge FIFO at the pipeline offsets {fixed} of {depth}, drops {fixed_drops}", file=out)
    result = {"legal": legal, "rate": rate, "merge": occupancy, "merge_drops": drops + fixed_drops,
              "merge_fixed": fixed}
    if realign:
        for gap, label in ((True, "stages flushed"), (False, "no pause")):
            occupancy, offsets, restart, drops = realign_bound(worst_map, gap, stages)
            print(f"  after a re-alignment, {label}: worst occupancy {occupancy}, drops {drops}, "
                  f"alignment {offsets}, restart phase {restart}", file=out)
            result[f"realign {label}"] = (occupancy, drops)
    if top and legal:
        _, offsets, _ = merge_bound(worst_map, stages)
        total, worst, shifts, overflow = top_bound(plan, offsets, stages)
        print(f"  link FIFOs: sum of all four at most {total}, round robin worst {worst} "
              f"of {LINK_FIFO_DEPTH}, overflow {overflow}, partition shifts {shifts}", file=out)
        result["top"] = max(worst)
        result["top_total"] = total
        result["top_overflow"] = overflow or (total > LINK_FIFO_DEPTH and max(worst) > LINK_FIFO_DEPTH)
    return result


def self_test(stages):
    # a burst past the depth must show as drops
    depth = tree_model.merge_depth(stages)
    burst = {entry_index(stages, j): 0x40 | (j & 0x3F) for j in range(depth + 8)}
    burst.update({entry_index(stages - 1, j): 0x40 | (j & 0x3F) for j in range(depth)})
    occupancy, _, drops = merge_bound(burst, stages)
    assert occupancy == depth and drops > 0, (occupancy, drops)
    assert not is_legal([{entry_index(1, 0): 0x40, entry_index(1, 1): 0x41,
                          entry_index(stages, 0): 0x42}])
    assert is_legal([{entry_index(1, 0): 0x40, entry_index(1, 1): 0x41}])
    assert not is_legal([make_map([entry_index(stages, j) for j in range(CHANNELS + 1)])])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--no-top", action="store_true", help="skip the link FIFO search")
    parser.add_argument("--no-realign", action="store_true", help="skip the re-alignment search")
    parser.add_argument("--stages", type=int, default=tree_model.STAGES,
                        help="stage count (default: the package's)")
    args = parser.parse_args()
    stages = args.stages
    print(f"STAGES {stages}, merge FIFO {tree_model.merge_depth(stages)} entries, "
          f"link FIFO {LINK_FIFO_DEPTH} entries, pipeline offsets {tree_model.stage_offsets(stages)}")
    self_test(stages)
    failed = False
    for name, plan in review_plans(stages).items():
        result = report(name, plan, stages, top=not args.no_top,
                        realign=name.startswith("R3") and not args.no_realign)
        if result["legal"] and (result["merge_drops"] or result.get("top_overflow")):
            failed = True
    print("PLAN CHECK FAIL" if failed else "PLAN CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
