# ============================================================================
# tree_model.py
# Bit-exact reference model of split_tree
# ============================================================================

"""Reference model of the split_tree partition.

Time is counted in port cycles. The model sees the antenna port cycle by
cycle, applies the slot rules, runs every sequence through the stages and
tags the bin samples with the select map. Bin j of stage s, sample m, is
emitted in logical cycle c = 2^s m + j of its sequence. A merged link order
needs one delay per stage: stage_offsets() gives the offsets of the pipeline
at the merge FIFO, and all zero gives the logical order. STAGES is read from
the RTL package.
"""

import os
import re
from dataclasses import dataclass, field

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "nzega_pkg.sv")


def package_stages(path=PACKAGE):
    with open(path) as handle:
        found = re.findall(r"^\s*localparam\s+int\s+STAGES\s*=\s*(\d+)\s*;", handle.read(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one 'localparam int STAGES = N;', found {len(found)}")
    stages = int(found[0])
    if not 5 <= stages <= 7:
        raise ValueError(f"{path}: STAGES = {stages} is outside 5 to 7")
    return stages


# NZEGA_STAGES overrides the package for a test at another size
STAGES = int(os.environ["NZEGA_STAGES"]) if os.environ.get("NZEGA_STAGES") else package_stages()
LINK_BITS = 20
DATA_BITS = 16

TAP_OUTER = 18
TAP_MIDDLE = 73
TAP_INNER = 311
TAP_CENTRE = 512
TAP_DIAGONAL = 362


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def round_link(acc):
    return saturate((acc + 32) >> 6, LINK_BITS)


def round_data(link):
    return saturate((link + 8) >> 4, DATA_BITS)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def scale(k, z):
    return (k * z[0], k * z[1])


def times_j(z):
    return (-z[1], z[0])


def times_minus_j(z):
    return (z[1], -z[0])


def rotate(z, exponent, sign):
    # multiply by (sign j)^exponent, sign +1 or -1
    for _ in range(exponent % 4):
        z = times_j(z) if sign > 0 else times_minus_j(z)
    return z


def complex_times(a, z):
    return (a[0] * z[0] - a[1] * z[1], a[0] * z[1] + a[1] * z[0])


def entry_index(stage, bin_index):
    return (1 << stage) - 2 + bin_index


def entry_stage_bin(entry):
    stage = 1
    while entry >= (1 << (stage + 1)) - 2:
        stage += 1
    return stage, entry - ((1 << stage) - 2)


def num_entries(stages=STAGES):
    return (1 << (stages + 1)) - 2


def merge_depth(stages=STAGES):
    return 1 << (stages - 1)


def stage_offset(stage):
    """Cycle of bin 0, sample 0 of a stage at the merge FIFO after slot 0."""
    offset = 3
    for s in range(2, stage + 1):
        offset += 5 if s <= 3 else 6
    return offset


def stage_offsets(stages=STAGES):
    return {s: stage_offset(s) for s in range(1, stages + 1)}


NUM_ENTRIES = num_entries()
MERGE_DEPTH = merge_depth()


# ----------------------------------------------------------------------------
# Stage filters
# ----------------------------------------------------------------------------

def stage1_sums(x, n):
    def past(k):
        return x[n - k] if n - k >= 0 else (0, 0)

    p = scale(TAP_OUTER, past(0))
    p = add(p, scale(TAP_MIDDLE, past(2)))
    p = add(p, scale(TAP_INNER, past(4)))
    p = add(p, scale(-TAP_INNER, past(6)))
    p = add(p, scale(-TAP_MIDDLE, past(8)))
    p = add(p, scale(-TAP_OUTER, past(10)))
    c = times_j(scale(TAP_CENTRE, past(5)))
    upper = rotate(add(p, c), n, -1)
    lower = rotate(add(p, scale(-1, c)), n, +1)
    return upper, lower


def decimating_sums(y, m):
    def past(k):
        return y[2 * m - k] if 2 * m - k >= 0 else (0, 0)

    x0, x2, x4, x5, x6, x8, x10 = (past(k) for k in (0, 2, 4, 5, 6, 8, 10))

    even = add(scale(TAP_OUTER, x0), scale(-TAP_INNER, x4))
    even = add(even, scale(-TAP_MIDDLE, x8))
    odd = add(scale(-TAP_MIDDLE, x2), scale(-TAP_INNER, x6))
    odd = add(odd, scale(TAP_OUTER, x10))
    upper = add(even, times_j(odd))
    upper = add(upper, complex_times((-TAP_DIAGONAL, -TAP_DIAGONAL), x5))
    lower = add(even, scale(-1, times_j(odd)))
    lower = add(lower, complex_times((-TAP_DIAGONAL, TAP_DIAGONAL), x5))
    return rotate(upper, m, -1), rotate(lower, m, +1)


def link_of(acc):
    return (round_link(acc[0]), round_link(acc[1]))


def data_of(link):
    return (round_data(link[0]), round_data(link[1]))


def run_stages(samples, stages=STAGES):
    """Bin outputs of every stage for one sequence.

    Returns links[s][j] = list of (I, Q) link values by sample index, for
    s = 1 to stages.
    """
    links = {}
    count = len(samples)
    stage_links = [[], []]
    stage_data = [[], []]
    for n in range(count):
        upper, lower = stage1_sums(samples, n)
        for j, acc in ((0, upper), (1, lower)):
            link = link_of(acc)
            stage_links[j].append(link)
            stage_data[j].append(data_of(link))
    links[1] = stage_links

    for s in range(2, stages + 1):
        branches = 1 << (s - 1)
        next_links = [[] for _ in range(2 * branches)]
        next_data = [[] for _ in range(2 * branches)]
        for k in range(branches):
            y = stage_data[k]
            for m in range((len(y) + 1) // 2):
                upper, lower = decimating_sums(y, m)
                for j, acc in ((k, upper), (k + branches, lower)):
                    link = link_of(acc)
                    next_links[j].append(link)
                    next_data[j].append(data_of(link))
        links[s] = next_links
        stage_data = next_data
    return links


# ----------------------------------------------------------------------------
# Slot schedule
# ----------------------------------------------------------------------------

@dataclass
class Sequence:
    start: int
    samples: list = field(default_factory=list)
    end: int = None

    def horizon(self):
        # logical cycles whose samples exist in this sequence
        return 2 * len(self.samples)


@dataclass
class Schedule:
    sequences: list
    slips: list
    resets: list


def schedule(cycles):
    """Apply the slot rules to port cycles.

    cycles holds (reset, valid, i, q) per port cycle. A cycle with reset
    asserted ends the running sequence and returns the partition to idle.
    """
    sequences = []
    slips = []
    resets = []
    running = None
    last_slot_missed = False
    for t, (reset, valid, i, q) in enumerate(cycles):
        if reset:
            if running is not None:
                running.end = t
                running = None
            if not resets or resets[-1][1] != t:
                resets.append([t, t + 1])
            else:
                resets[-1][1] = t + 1
            continue
        if running is None:
            if valid:
                running = Sequence(start=t, samples=[(i, q)])
                sequences.append(running)
                last_slot_missed = False
            continue
        if (t - running.start) % 2 == 0:
            if valid:
                running.samples.append((i, q))
                last_slot_missed = False
            else:
                running.samples.append((0, 0))
                slips.append(t)
                last_slot_missed = True
        elif valid and last_slot_missed:
            running.end = t
            running = Sequence(start=t, samples=[(i, q)])
            sequences.append(running)
            slips.append(t)
            last_slot_missed = False
    return Schedule(sequences, slips, [tuple(r) for r in resets])


# ----------------------------------------------------------------------------
# Emissions and tagging
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Emission:
    sequence: int
    stage: int
    bin: int
    sample: int
    cycle: int          # port cycle of the logical emission
    link: tuple


def emissions(sequence, number, stages=STAGES):
    """Every bin sample of a sequence inside its horizon, in logical order."""
    links = run_stages(sequence.samples, stages)
    horizon = sequence.horizon()
    result = []
    for s in range(1, stages + 1):
        for j, values in enumerate(links[s]):
            for m, link in enumerate(values):
                c = (m << s) + j
                if c < horizon:
                    result.append(Emission(number, s, j, m, sequence.start + c, link))
    result.sort(key=lambda e: (e.cycle, e.stage))
    return result


@dataclass(frozen=True)
class LinkWord:
    channel: int
    i: int
    q: int
    stage: int
    bin: int
    sample: int
    sequence: int
    cycle: int
    optional: bool = False

    def packed(self):
        return (self.channel << 40) | ((self.i & 0xFFFFF) << 20) | (self.q & 0xFFFFF)


class SelectTimeline:
    """Select map as seen by each bin sample.

    Each rule sets an entry from a given sample index of its bin in one
    sequence on. A value may be marked uncertain for samples [first, certain)
    whose emission can fall on either side of the write.
    """

    def __init__(self):
        self.rules = []

    def set(self, entry, value, sequence=0, first=0, certain=None):
        self.rules.append((entry, value, sequence, first, first if certain is None else certain))

    def lookup(self, sequence, stage, bin_index, sample):
        entry = entry_index(stage, bin_index)
        value = 0
        uncertain = False
        for rule_entry, rule_value, rule_sequence, first, certain in self.rules:
            if rule_entry != entry or rule_sequence > sequence:
                continue
            if rule_sequence < sequence:
                continue
            if sample >= first:
                value = rule_value
                uncertain = sample < certain
        return value, uncertain


def tag(emission_list, timeline):
    words = []
    for e in emission_list:
        value, uncertain = timeline.lookup(e.sequence, e.stage, e.bin, e.sample)
        if value & 0x40:
            words.append(LinkWord(value & 0x3F, e.link[0], e.link[1], e.stage, e.bin,
                                  e.sample, e.sequence, e.cycle, uncertain))
    return words


class TreeModel:
    """One partition: port cycles and a select timeline in, link words out.

    The select map of a sequence holds only the rules given for that
    sequence, because reset clears the map and a re-alignment keeps it (give
    the rules again for the new sequence in that case).
    """

    def __init__(self, stages=STAGES):
        self.stages = stages

    def run(self, cycles, timeline):
        self.schedule = schedule(cycles)
        self.bins = []
        for number, sequence in enumerate(self.schedule.sequences):
            self.bins.extend(emissions(sequence, number, self.stages))
        self.words = tag(self.bins, timeline)
        return self.words

    def ordered(self, delays=None):
        """Tagged words in link order for the given per-stage delays."""
        delays = delays or {}
        return sorted(self.words, key=lambda w: (w.cycle + delays.get(w.stage, 0), w.stage))

    def bin_outputs(self, stage, bin_index, sequence=0):
        return [e.link for e in self.bins
                if e.sequence == sequence and e.stage == stage and e.bin == bin_index]


def link_words(samples, select_map, stages=STAGES, delays=None):
    """Link words of an unbroken antenna stream with a fixed select map.

    samples holds (I, Q) per slot; select_map maps a flat entry to its 7-bit
    value. Suited to a top-level model that feeds one partition per antenna.
    """
    cycles = []
    for i, q in samples:
        cycles.append((False, True, i, q))
        cycles.append((False, False, 0, 0))
    timeline = SelectTimeline()
    for entry, value in select_map.items():
        timeline.set(entry, value)
    model = TreeModel(stages)
    model.run(cycles, timeline)
    return model.ordered(delays)
