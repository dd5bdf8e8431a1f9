"""Bit-exact reference model of the Olandbridge-PPC pulse caller.

We model one partition from chunk beats to pulse records, framing errors
included, and the little of the top that decides which records leave: the
request count that makes a beat unrequested. Every value is a plain Python
int, so a step of the model is a step of the RTL. The number formats and the
order of operations are those of the "Olandbridge-PPC specification".
"""

import math
from dataclasses import dataclass, field

STATES = 5
FRAMES = 256
SEGMENT = 16
HEADER_BEATS = 5
FRAME_BEATS = 128
PARTITIONS = 4
MARK = 0xC3A5
LOG_MIN = -2048
LOG_MAX = 2047
CFG_WORDS = 31
CFG_INIT = 25
CFG_THRESH = 30
START_BITS = 14
START_MASK = (1 << START_BITS) - 1
GAP_MAX = 26


def round_half_up(x):
    return math.floor(x + 0.5)


CORRECTION = [round_half_up(16 * math.log1p(math.exp(-d / 16))) for d in range(64)]
CONFIDENCE = [min(255, round_half_up(256 * math.exp(-x / 16))) for x in range(GAP_MAX + 1)]
NEUTRAL = [0] * STATES


def sat12(x):
    return max(LOG_MIN, min(LOG_MAX, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Log-sum-exp

def lse2(a, b):
    return max(a, b) + CORRECTION[min(abs(a - b), 63)]


def lse5(x):
    return lse2(lse2(lse2(x[0], x[1]), lse2(x[2], x[3])), x[4])


def step(v, weights):
    """One array step: out(k) = sat12(LSE over m of (v(m) + W(m,k)) - max(v))."""
    n = max(v)
    out = []
    for k in range(STATES):
        terms = [v[m] + weights[m][k] for m in range(STATES)]
        out.append(sat12(lse5(terms) - n))
    return out


def forward_weights(trans, e):
    return [[sat12(trans[m][k] + e[k]) for k in range(STATES)] for m in range(STATES)]


def backward_weights(trans, e):
    return [[sat12(trans[k][m] + e[m]) for k in range(STATES)] for m in range(STATES)]


# Chunk header

@dataclass
class Header:
    well: int
    start: int
    mu0: list
    mu1: list
    iv0: list
    iv1: list
    k: list


def encode_header(header, mark=MARK):
    beats = [(mark << 48) | (header.well << 16) | header.start]
    background = [header.mu0[0], header.mu1[0], header.iv0[0], header.iv1[0]]
    for s in range(1, STATES):
        beat = header.mu0[s]
        beat |= header.mu1[s] << 12
        beat |= header.iv0[s] << 24
        beat |= header.iv1[s] << 32
        beat |= (header.k[s] & 0xFFF) << 40
        beat |= background[s - 1] << 52
        beats.append(beat)
    return beats


def decode_header(beats):
    well = field_of(beats[0], 16, 21)
    start = field_of(beats[0], 0, 16)
    mu0 = [field_of(beats[1], 52, 12)]
    mu1 = [field_of(beats[2], 52, 12)]
    iv0 = [field_of(beats[3], 52, 8)]
    iv1 = [field_of(beats[4], 52, 8)]
    k = [0]
    for s in range(1, STATES):
        mu0.append(field_of(beats[s], 0, 12))
        mu1.append(field_of(beats[s], 12, 12))
        iv0.append(field_of(beats[s], 24, 8))
        iv1.append(field_of(beats[s], 32, 8))
        k.append(signed(field_of(beats[s], 40, 12), 12))
    return Header(well, start, mu0, mu1, iv0, iv1, k)


def encode_frames(samples):
    """samples: 2*n pairs (x0, x1), n <= 128; returns n frame beats."""
    beats = []
    for j in range(0, len(samples), 2):
        even = samples[j]
        odd = samples[j + 1]
        beats.append(even[0] | (even[1] << 12) | (odd[0] << 24) | (odd[1] << 36))
    return beats


def decode_frame_beat(beat):
    even = (field_of(beat, 0, 12), field_of(beat, 12, 12))
    odd = (field_of(beat, 24, 12), field_of(beat, 36, 12))
    return [even, odd]


# SRAM words

def pack_vector(values):
    """Five 12-bit values into one word, value k in bits [12k+11:12k]."""
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * k)
    return word


def unpack_vector(word):
    return [signed(field_of(word, 12 * k, 12), 12) for k in range(STATES)]


# Emission unit

def emission(header, x0, x1):
    levels = []
    for s in range(STATES):
        d0 = x0 - header.mu0[s]
        d1 = x1 - header.mu1[s]
        p0 = d0 * d0 * header.iv0[s]
        p1 = d1 * d1 * header.iv1[s]
        levels.append(header.k[s] - ((p0 + p1) >> 12))
    top = max(levels)
    return [max(level - top, LOG_MIN) for level in levels]


# Configuration

@dataclass
class Config:
    trans: list = field(default_factory=lambda: [[0] * STATES for _ in range(STATES)])
    init: list = field(default_factory=lambda: [0] * STATES)
    conf_min: int = 0
    width_min: int = 0

    def words(self):
        out = []
        for m in range(STATES):
            for k in range(STATES):
                out.append(self.trans[m][k] & 0xFFF)
        for k in range(STATES):
            out.append(self.init[k] & 0xFFF)
        out.append((self.width_min << 8) | self.conf_min)
        return out

    @classmethod
    def from_words(cls, words):
        config = cls()
        for address in range(STATES * STATES):
            config.trans[address // STATES][address % STATES] = signed(words[address], 12)
        for k in range(STATES):
            config.init[k] = signed(words[CFG_INIT + k], 12)
        config.conf_min = words[CFG_THRESH] & 0xFF
        config.width_min = (words[CFG_THRESH] >> 8) & 0xFF
        return config


# Posterior and records

def posterior(a, b):
    """Called state (ties to the lowest), its 8-bit confidence and the gap Z - s(c) that indexes it."""
    s = [a[k] + b[k] for k in range(STATES)]
    z = lse5(s)
    state = s.index(max(s))
    gap = z - s[state]
    # Five equal sums give the largest gap, because the pairwise operator never falls when an input grows
    if not 0 <= gap <= GAP_MAX:
        raise ValueError(f"posterior gap {gap} outside 0..{GAP_MAX}")
    return state, CONFIDENCE[gap], gap


def pack_record(eoc, well, base, start, width, minimum, mean, part=0):
    return ((eoc << 63) | (well << 42) | (base << 40) | (part << 38) | ((start & START_MASK) << 24)
            | ((width - 1) << 16) | (minimum << 8) | mean)


def unpack_record(record):
    return {
        "eoc": field_of(record, 63, 1),
        "well": field_of(record, 42, 21),
        "base": field_of(record, 40, 2),
        "part": field_of(record, 38, 2),
        "start": field_of(record, 24, START_BITS),
        "width": field_of(record, 16, 8) + 1,
        "min": field_of(record, 8, 8),
        "mean": field_of(record, 0, 8),
    }


def at_port(record, partition):
    """A partition's record as it leaves the top, with the partition number in bits 39:38."""
    return record | (partition << 38)


def form_records(config, header, called):
    """called: (frame, state, conf) in descending frame order."""
    records = []
    run = None

    def close(run):
        base, low, width, minimum, total = run
        if width >= config.width_min:
            start = (header.start + low) & START_MASK
            records.append(pack_record(0, header.well, base, start, width, minimum, total // width))

    for frame, state, conf in called:
        pulse = state != 0 and conf >= config.conf_min
        base = state - 1 if pulse else None
        if run is not None and base != run[0]:
            close(run)
            run = None
        if base is None:
            continue
        if run is None:
            run = [base, frame, 1, conf, conf]
        else:
            run[1] = frame
            run[2] += 1
            run[3] = min(run[3], conf)
            run[4] += conf
    if run is not None:
        close(run)

    if records:
        records[-1] |= 1 << 63
    else:
        records.append(pack_record(1, header.well, 0, header.start, 1, 0, 0))
    return records


# Forward-backward over one chunk

def forward(config, emissions):
    """Forward from pi; returns the checkpoints 0..15 (checkpoint 0 is pi)."""
    checkpoints = [list(config.init)]
    vector = list(config.init)
    for t in range(FRAMES):
        vector = step(vector, forward_weights(config.trans, emissions[t]))
        if t % SEGMENT == SEGMENT - 1 and t < FRAMES - 1:
            checkpoints.append(vector)
    return checkpoints


def recompute(config, emissions, checkpoint, segment):
    vectors = []
    vector = checkpoint
    for i in range(SEGMENT):
        vector = step(vector, forward_weights(config.trans, emissions[segment * SEGMENT + i]))
        vectors.append(vector)
    return vectors


def call_frames(config, emissions, gaps=None):
    """(frame, state, conf) for t = 255 down to 0, in the order the pulse former sees them.

    gaps, a list of GAP_MAX + 1 counts, if given, counts the frames at each confidence gap.
    """
    checkpoints = forward(config, emissions)
    called = []
    backward = list(NEUTRAL)

    for segment in reversed(range(FRAMES // SEGMENT)):
        alphas = recompute(config, emissions, checkpoints[segment], segment)
        for i in reversed(range(SEGMENT)):
            t = segment * SEGMENT + i
            state, conf, gap = posterior(alphas[i], backward)
            if gaps is not None:
                gaps[gap] += 1
            called.append((t, state, conf))
            backward = step(backward, backward_weights(config.trans, emissions[t]))
    return called


def chunk_emissions(header, frame_beats):
    """Emissions of the first 128 frame beats, neutral frames after a short chunk."""
    emissions = []
    for beat in frame_beats[:FRAME_BEATS]:
        for x0, x1 in decode_frame_beat(beat):
            emissions.append(emission(header, x0, x1))
    while len(emissions) < FRAMES:
        emissions.append(list(NEUTRAL))
    return emissions


def call_chunk(config, header, frame_beats, gaps=None):
    called = call_frames(config, chunk_emissions(header, frame_beats), gaps)
    return form_records(config, header, called)


# Partition: beats in, records out

class Partition:
    def __init__(self, config):
        self.config = config
        self.records = []
        self.chunks = 0
        self.err_mark = 0
        self.err_short = 0
        self.err_long = 0
        self.mode = "header"
        self.beats = []
        self.gaps = [0] * (GAP_MAX + 1)

    def feed(self, data, last):
        if self.mode == "drop":
            if last:
                self.mode = "header"
            return

        if self.mode == "header":
            if data >> 48 != MARK:
                self.err_mark += 1
                self.mode = "header" if last else "drop"
                return
            self.beats = [data]
            self.mode = "header_rest"
            if last:
                self.err_short += 1
                self.mode = "header"
            return

        if self.mode == "header_rest":
            self.beats.append(data)
            if last:
                self.err_short += 1
                self.mode = "header"
                return
            if len(self.beats) == HEADER_BEATS:
                self.header = decode_header(self.beats)
                self.frame_beats = []
                self.long = False
                self.mode = "frames"
            return

        # Frame beats; those after the 128th are dropped
        if len(self.frame_beats) < FRAME_BEATS:
            self.frame_beats.append(data)
        elif not self.long:
            self.long = True
            self.err_long += 1
        if last:
            if len(self.frame_beats) < FRAME_BEATS:
                self.err_short += 1
            self.records.extend(call_chunk(self.config, self.header, self.frame_beats, self.gaps))
            self.chunks += 1
            self.mode = "header"


class Top:
    """Routing and request accounting of the four partitions, as seen at the ports."""

    def __init__(self, config):
        self.partitions = [Partition(config) for _ in range(PARTITIONS)]
        self.outstanding = [0] * PARTITIONS
        self.dropped = [0] * PARTITIONS

    def request(self, partition):
        self.outstanding[partition] += 1

    def beat(self, partition, data, last):
        if self.outstanding[partition] == 0:
            self.dropped[partition] += 1
            return
        if last:
            self.outstanding[partition] -= 1
        self.partitions[partition].feed(data, last)

    def pulses(self, partition):
        """(tdata, tid, tlast) of one partition, in the order they leave, with the partition in bits 39:38."""
        return [(at_port(record, partition), partition, record >> 63) for record in self.partitions[partition].records]
