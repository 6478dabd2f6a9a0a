# ============================================================================
# top_model.py
# Channel tuner and output model of nzega_chn
# ============================================================================

import math

import tree_model

CHANNELS     = 64
PHASE_BITS   = 24
PHASE_MASK   = (1 << PHASE_BITS) - 1
TABLE_SIZE   = 256
OUT_BITS     = 18
LINK_BITS    = 20
ENABLE_BIT   = 27
GAIN_SHIFT   = 24


# ============================================================================
# Number helpers
# ============================================================================

def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ============================================================================
# Quarter-wave table
# ============================================================================

def table_entry(index):
    sine = math.floor(32767 * math.sin(math.pi * index / 512) + 0.5)
    cosine = math.floor(32767 * math.cos(math.pi * index / 512) + 0.5)
    return ((cosine & 0xFFFF) << 16) | (sine & 0xFFFF)


def quarter_table():
    return [table_entry(index) for index in range(TABLE_SIZE)]


def phasor(phase, table):
    quadrant = (phase >> 22) & 3
    entry = table[(phase >> 14) & 0xFF]
    sine = to_signed(entry, 16)
    cosine = to_signed(entry >> 16, 16)
    return {
        0: (cosine, sine),
        1: (-sine, cosine),
        2: (-cosine, -sine),
        3: (sine, -cosine),
    }[quadrant]


# ============================================================================
# Mixer and output format
# ============================================================================

def mix(link_i, link_q, phase, gain, table):
    cos_value, sin_value = phasor(phase, table)
    product_i = link_i * cos_value - link_q * sin_value
    product_q = link_i * sin_value + link_q * cos_value
    out_i = saturate(((product_i << gain) + 65536) >> 17, OUT_BITS)
    out_q = saturate(((product_q << gain) + 65536) >> 17, OUT_BITS)
    return out_i, out_q


def freq_word(step, gain, enable):
    return (int(enable) << ENABLE_BIT) | ((gain & 7) << GAIN_SHIFT) | (step & PHASE_MASK)


def output_word(channel, out_i, out_q):
    mask = (1 << OUT_BITS) - 1
    return (channel << 36) | ((out_i & mask) << 18) | (out_q & mask)


# ============================================================================
# Channel tuner
# ============================================================================

class ChannelTuner:
    """Frequency words, stale flags and phases of the 64 channels."""

    def __init__(self, table=None):
        self.table = table if table is not None else quarter_table()
        self.freq = [0] * CHANNELS
        self.copy = [0] * CHANNELS
        self.phase = [0] * CHANNELS
        self.stale = [True] * CHANNELS

    def reset(self):
        self.stale = [True] * CHANNELS

    def write_freq(self, channel, word):
        self.freq[channel] = word & ((1 << 28) - 1)
        self.stale[channel] = True

    def sample(self, channel, link_i, link_q):
        """Serve one link sample; returns (channel, out I, out Q) or None."""
        if self.stale[channel]:
            self.copy[channel] = self.freq[channel]
            self.phase[channel] = 0
            self.stale[channel] = False
        word = self.copy[channel]
        phase = self.phase[channel]
        self.phase[channel] = (phase + word) & PHASE_MASK
        if not (word >> ENABLE_BIT) & 1:
            return None
        gain = (word >> GAIN_SHIFT) & 7
        out_i, out_q = mix(link_i, link_q, phase, gain, self.table)
        return channel, out_i, out_q


# ============================================================================
# Partition streams
# ============================================================================

def entry_index(stage, bin_index):
    return (1 << stage) - 2 + bin_index


def entry_bin(entry):
    stage = 1
    while entry >= (1 << (stage + 1)) - 2:
        stage += 1
    return stage, entry - ((1 << stage) - 2)


def channel_streams(select_maps, antenna_samples, stages=tree_model.STAGES):
    """Link samples of every channel in arrival order at the tuner.

    select_maps[p] maps a flat entry index to its 7-bit value. A channel must
    be tagged by bins of one stage of one partition, so that its order does
    not depend on the arbiter or on the stage latencies.
    """
    streams = {}
    owner = {}
    for partition, select_map in enumerate(select_maps):
        if not select_map:
            continue
        words = tree_model.link_words(antenna_samples[partition], select_map, stages)
        for word in words:
            if owner.setdefault(word.channel, (partition, word.stage)) != (partition, word.stage):
                raise ValueError(f"channel {word.channel} spans partitions or stages")
            streams.setdefault(word.channel, []).append((word.i, word.q))
    return streams


def expected_outputs(streams, words, table=None):
    """Outputs of every channel for fixed frequency words from reset."""
    tuner = ChannelTuner(table)
    for channel, word in words.items():
        tuner.write_freq(channel, word)
    outputs = {}
    for channel, samples in streams.items():
        result = []
        for link_i, link_q in samples:
            served = tuner.sample(channel, link_i, link_q)
            if served is not None:
                result.append(served[1:])
        outputs[channel] = result
    return outputs
