# Komarom-TCF reference model

import math
import random
from dataclasses import dataclass, field
from fractions import Fraction
from typing import NamedTuple, Optional

TAIL_SLOTS = 5
CHANNELS = 8
LANES = 4
TEMPLATE_LENGTH = 128
TEMPLATE_WORDS = 256
FIRST_AGE = 2
LAST_AGE = 127
SAMPLE_MAX = 1023
AMPLITUDE_MAX = 4095
THRESHOLD_MAX = 4095
CORRECTED_MAX = 4095
COUNTER_MAX = 65535
FRAME_MODULUS = 4096
CLUSTER_MAX_SAMPLES = 8
DROP_FIELD_MAX = 63

NO_SAMPLE = 0x1000
WORD_TRAILER = 0b100
WORD_RECORD = 0b101
WORD_FILLER = 0xE000_0000
WORD_SYNC = 0xF0E1_D2C3

# strobe spacing in cycles
FRAME_CYCLES = 8
IDLE_SPACING = 17


def _phase_gain(phase):
    """round(128 * ((f + 0.5)/16 - 0.5)**2), rounded half up, in exact arithmetic."""
    offset = Fraction(2 * phase + 1, 32) - Fraction(1, 2)
    return math.floor(128 * offset * offset + Fraction(1, 2))


PHASE_GAIN = tuple(_phase_gain(phase) for phase in range(16))


def _check_signed(value, bits, name):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise AssertionError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def _increment(counter):
    return min(COUNTER_MAX, counter + 1)


def saturate(value, low=-CORRECTED_MAX, high=CORRECTED_MAX):
    """Clamp value to [low, high]."""
    return max(low, min(high, value))


def _round_half_up(value):
    return math.floor(value + 0.5)


# Tail arithmetic

def tail_product(t0, t1, amplitude, phase):
    """Product of one valid slot, in ADC counts / 128 (21 bits signed)."""
    difference = _check_signed(t1 - t0, 13, "diff")
    interpolated = _check_signed(16 * t1 - difference * phase, 17, "interp")
    return _check_signed((amplitude * interpolated) >> 8, 21, "prod")


def tail_from_sum(total):
    """Tail in ADC counts from the sum of products, rounded half up."""
    _check_signed(total, 24, "sum")
    return (total + 64) >> 7


def correct(subtracted, products):
    """Corrected sample from the pedestal-subtracted sample and the slot products."""
    return saturate(subtracted - tail_from_sum(sum(products)))


# Pulse fit

def fit_pulse(a, b, c):
    """Amplitude and phase from y[n-2], y[n-1] (the peak) and y[n]."""
    if not (a < b and c <= b):
        raise AssertionError(f"fit on a non-peak ({a}, {b}, {c})")
    curvature = 2 * b - a - c
    rise = b - a
    phase = min(15, (16 * rise) // curvature)
    amplitude = min(AMPLITUDE_MAX, b + ((curvature * PHASE_GAIN[phase]) >> 8))
    return amplitude, phase


# Configuration

def _full_template(template):
    values = [int(value) for value in template]
    if len(values) == TEMPLATE_LENGTH:
        values.append(0)
    if len(values) != TEMPLATE_LENGTH + 1:
        raise ValueError("a template has 128 samples, or 129 with t[128] = 0")
    if values[TEMPLATE_LENGTH] != 0:
        raise ValueError("template sample 128 must be zero")
    for value in values:
        if not -2048 <= value <= 2047:
            raise ValueError(f"template sample {value} is not Q1.11")
    return values


@dataclass
class LaneConfig:
    """Register settings of one lane.

    pedestal[8] (0 to 1023), threshold[8] (fit onset T, 0 to 4095, reset 4095),
    hysteresis (H, 0 to 4095), templates[8][129] of Q1.11 integers with
    t[128] = 0 (128 samples are padded with the zero), and tail_slots (2 to 6).
    """

    pedestal: list = field(default_factory=lambda: [0] * CHANNELS)
    threshold: list = field(default_factory=lambda: [THRESHOLD_MAX] * CHANNELS)
    hysteresis: int = 0
    templates: list = field(
        default_factory=lambda: [[0] * (TEMPLATE_LENGTH + 1) for _ in range(CHANNELS)])
    tail_slots: int = TAIL_SLOTS

    def checked(self):
        """Return a copy with full templates, after checking every range."""
        if len(self.pedestal) != CHANNELS or len(self.threshold) != CHANNELS:
            raise ValueError("pedestal and threshold need eight entries")
        if not all(0 <= value <= SAMPLE_MAX for value in self.pedestal):
            raise ValueError("pedestal out of range")
        if not all(0 <= value <= THRESHOLD_MAX for value in self.threshold):
            raise ValueError("threshold out of range")
        if not 0 <= self.hysteresis <= THRESHOLD_MAX:
            raise ValueError("hysteresis out of range")
        if not 2 <= self.tail_slots <= 6:
            raise ValueError("tail_slots must be 2 to 6")
        if len(self.templates) != CHANNELS:
            raise ValueError("templates need eight channels")
        return LaneConfig(list(self.pedestal), list(self.threshold), self.hysteresis,
                          [_full_template(template) for template in self.templates],
                          self.tail_slots)


@dataclass
class TopConfig:
    """Top registers used by the model: zs_threshold[32] (0 to 4095, reset 4095)."""

    zs_threshold: list = field(default_factory=lambda: [THRESHOLD_MAX] * (LANES * CHANNELS))

    def lane_thresholds(self, lane):
        return list(self.zs_threshold[CHANNELS * lane:CHANNELS * (lane + 1)])


# Template memory

def template_words(templates):
    """The 256 words of a template memory, word {c, m} = t[c][4m .. 4m+4]."""
    full = [_full_template(template) for template in templates]
    if len(full) != CHANNELS:
        raise ValueError("templates need eight channels")
    words = []
    for channel in range(CHANNELS):
        for group in range(32):
            word = 0
            for tap in range(5):
                word |= (full[channel][4 * group + tap] & 0xFFF) << (12 * tap)
            words.append(word)
    return words


def templates_from_words(words):
    """Templates [8][129] held by 256 memory words (tap 4 of word 31 gives t[128])."""
    def signed12(value):
        return value - 0x1000 if value & 0x800 else value

    if len(words) != TEMPLATE_WORDS:
        raise ValueError("a template memory holds 256 words")
    templates = []
    for channel in range(CHANNELS):
        template = []
        for group in range(32):
            word = words[32 * channel + group]
            template.extend(signed12((word >> (12 * tap)) & 0xFFF) for tap in range(4))
        template.append(signed12((words[32 * channel + 31] >> 48) & 0xFFF))
        templates.append(template)
    return templates


# Lane

class Record(NamedTuple):
    """Pulse record; frame is the index of the fitted sample's frame in the input."""

    channel: int
    not_subtracted: bool
    dropped: bool
    amplitude: int
    phase: int
    frame: int


class Restart(NamedTuple):
    """A restart before a frame.

    counted: the strobe is out of step (STROBE_ERROR_COUNT counts it).
    previous_channels: channels of the previous frame issued before the restart
    dropped the rest (8 for a late strobe, the spacing for an early one).
    """

    counted: bool = True
    previous_channels: int = CHANNELS


class Insertion(NamedTuple):
    """A pulse entering a slot at age 2, on the frame of sample n+2."""

    frame: int
    channel: int
    slot: int


class _Pending(NamedTuple):
    at: int
    amplitude: int
    phase: int
    slot: Optional[int]


@dataclass
class LaneResult:
    """Expected lane outputs.

    corrected: [(frame, channel, value)] in issue order.
    records: Record list in fitting order (same frame: channel order).
    record_words: record words with the lane bits zero.
    insertions: (frame, channel, slot) of every subtracted pulse, at its insertion.
    slot_busy: reads counted by the number of valid slots after insertion.
    slot_overflow: STATUS[4] after the last frame.
    overflow_frames: frame index of every overflow, in fitting order.
    """

    corrected: list
    records: list
    overflow: list
    pulse_count: int
    strobe_error_count: int
    record_words: list
    insertions: list
    slot_busy: list
    frame_count: int
    first_frame: int
    slot_overflow: bool = False
    overflow_frames: list = field(default_factory=list)


class Lane:
    """Cycle-free model of one lane, fed frame by frame.

    Samples issued before a restart are processed in full, and the restart
    takes effect before the next frame's channel 0. The record queue is taken
    as never full, so no record is dropped or flagged dropped. STATUS[4] is set
    by every overflow, whatever becomes of its record and its counter, and a
    STATUS write between two frames clears it.
    """

    def __init__(self, config, first_frame=0):
        self.config = config.checked()
        self.slot_count = self.config.tail_slots
        self.first_frame = first_frame % FRAME_MODULUS
        self.frame_index = 0
        self.overflow = [0] * CHANNELS
        self.slot_overflow = False
        self.overflow_frames = []
        self.pulse_count = 0
        self.strobe_error_count = 0
        self.corrected = []
        self.records = []
        self.insertions = []
        self.slot_busy = [0] * (self.slot_count + 1)
        self.issued = [0] * CHANNELS
        self._clear()

    def write_status(self):
        """A ring write to STATUS between two frames: clears the sticky bits."""
        self.slot_overflow = False

    def _clear(self):
        self.slots = [[None] * self.slot_count for _ in range(CHANNELS)]
        self.state = ["armed"] * CHANNELS
        self.history = [[0, 0] for _ in range(CHANNELS)]
        self.pending = [None] * CHANNELS

    def frame_number(self, frame):
        """12-bit frame number of an input frame index."""
        return (self.first_frame + frame) % FRAME_MODULUS

    def restart(self, counted=True):
        """Clear slot lists, fit state and pending insertions."""
        if counted:
            self.strobe_error_count = _increment(self.strobe_error_count)
        self._clear()

    def issue_frame(self, samples, channels=CHANNELS):
        """Issue channels 0 to channels-1 of one frame of ADC samples."""
        if len(samples) != CHANNELS:
            raise ValueError("a frame has eight samples")
        for channel in range(channels):
            self._issue(channel, int(samples[channel]))
        self.frame_index += 1

    def _issue(self, channel, sample):
        if not 0 <= sample <= SAMPLE_MAX:
            raise ValueError(f"ADC sample {sample} out of range")
        template = self.config.templates[channel]
        slots = self.slots[channel]
        subtracted = sample - self.config.pedestal[channel]

        # insert the pulse fitted two samples ago
        pending = self.pending[channel]
        if pending is not None and pending.at == self.issued[channel]:
            if pending.slot is not None:
                if slots[pending.slot] is not None:
                    raise AssertionError("allocated slot is not free at insertion")
                slots[pending.slot] = [FIRST_AGE, pending.amplitude, pending.phase]
                self.insertions.append(Insertion(self.frame_index, channel, pending.slot))
            self.pending[channel] = None

        # sum the tails of the valid slots
        products = []
        for slot in slots:
            if slot is not None:
                age, amplitude, phase = slot
                products.append(tail_product(template[age], template[age + 1], amplitude, phase))
        value = correct(subtracted, products)
        self.slot_busy[len(products)] += 1
        self.corrected.append((self.frame_index, channel, value))

        # age the slots
        for index, slot in enumerate(slots):
            if slot is not None:
                if slot[0] == LAST_AGE:
                    slots[index] = None
                else:
                    slot[0] += 1

        # onset, peak and re-arm
        older, previous = self.history[channel]
        threshold = self.config.threshold[channel]
        state = self.state[channel]
        if state == "armed":
            if value > threshold:
                self.state[channel] = "rising"
        elif state == "rising":
            if value <= previous:
                self._fit(channel, older, previous, value)
                self.state[channel] = "falling"
        elif value < threshold - self.config.hysteresis:
            self.state[channel] = "armed"
        self.history[channel] = [previous, value]
        self.issued[channel] += 1

    def _fit(self, channel, a, b, c):
        amplitude, phase = fit_pulse(a, b, c)
        self.pulse_count = _increment(self.pulse_count)

        # A slot that is free now, or whose age is 127 now, is free when sample n+2 reads it.
        slot = None
        for index, entry in enumerate(self.slots[channel]):
            if entry is None or entry[0] == LAST_AGE:
                slot = index
                break
        if slot is None:
            self.overflow[channel] = _increment(self.overflow[channel])
            self.slot_overflow = True
            self.overflow_frames.append(self.frame_index)

        self.records.append(Record(channel, slot is None, False, amplitude, phase, self.frame_index))
        self.pending[channel] = _Pending(self.issued[channel] + 2, amplitude, phase, slot)

    def record_words(self, lane=0):
        return lane_record_words(lane, self.records, self.first_frame)

    def result(self):
        return LaneResult(list(self.corrected), list(self.records), list(self.overflow),
                          self.pulse_count, self.strobe_error_count, self.record_words(),
                          list(self.insertions), list(self.slot_busy), self.frame_index,
                          self.first_frame, self.slot_overflow, list(self.overflow_frames))


def _restart_table(restarts):
    if hasattr(restarts, "items"):
        table = {}
        for index, entry in restarts.items():
            if isinstance(entry, Restart):
                table[index] = entry
            else:
                table[index] = Restart(bool(entry))
        return table
    return {index: Restart() for index in restarts}


def strobe_restarts(strobe_cycles):
    """Restarts implied by the cycles of successive strobes (first strobe excluded).

    A spacing of 8 is in step. A shorter spacing s issues s channels of the
    previous frame and is counted. A longer one is counted unless the lane had
    gone idle (8 cycles without a strobe after channel 7, spacing 17 or more).
    """
    table = {}
    for index in range(1, len(strobe_cycles)):
        spacing = strobe_cycles[index] - strobe_cycles[index - 1]
        if spacing <= 0:
            raise ValueError("strobe cycles must increase")
        if spacing < FRAME_CYCLES:
            table[index] = Restart(True, spacing)
        elif spacing > FRAME_CYCLES:
            table[index] = Restart(spacing < IDLE_SPACING, CHANNELS)
    return table


def run_lane(config, frames, restarts=(), first_frame=0, status_writes=()):
    """Run one lane over ADC frames, one per strobe, starting from a clear lane.

    frames: lists of 8 ADC samples. restarts: frame indices before which the
    lane restarts (counted), or a mapping from index to Restart or to a bool
    (counted). first_frame: frame number of frames[0] (0 after a core reset).
    status_writes: frame indices before which a ring write to STATUS arrives.
    """
    table = _restart_table(restarts)
    writes = set(status_writes)
    lane = Lane(config, first_frame)
    for index, frame in enumerate(frames):
        if index in writes:
            lane.write_status()
        entry = table.get(index)
        if entry is not None:
            lane.restart(entry.counted)
        following = table.get(index + 1)
        channels = following.previous_channels if following is not None else CHANNELS
        lane.issue_frame(frame, channels)
    return lane.result()


# Readout words

def _field13(value):
    if not -CORRECTED_MAX <= value <= CORRECTED_MAX:
        raise ValueError(f"corrected sample {value} out of range")
    return value & 0x1FFF


def _signed13(value):
    return value - 0x2000 if value & 0x1000 else value


def encode_sample(lane, channel, first, second=None):
    """Sample word of one or two samples."""
    low = NO_SAMPLE if second is None else _field13(second)
    return ((lane & 3) << 29) | ((channel & 7) << 26) | (_field13(first) << 13) | low


def encode_trailer(lane, channel, continuation, capped, count, dropped, frame_number):
    """Cluster trailer word."""
    if not 1 <= count <= CLUSTER_MAX_SAMPLES:
        raise ValueError("cluster sample count must be 1 to 8")
    return ((WORD_TRAILER << 29) | ((lane & 3) << 27) | ((channel & 7) << 24)
            | (int(bool(continuation)) << 23) | (int(bool(capped)) << 22) | (count << 18)
            | (min(dropped, DROP_FIELD_MAX) << 12) | (frame_number & 0xFFF))


def encode_record(lane, channel, not_subtracted, dropped, amplitude, phase, frame_number):
    """Pulse record word; the lane's own record_data has lane = 0."""
    return ((WORD_RECORD << 29) | ((lane & 3) << 27) | ((channel & 7) << 24)
            | (int(bool(not_subtracted)) << 23) | (int(bool(dropped)) << 22)
            | ((amplitude & 0xFFF) << 10) | ((phase & 0xF) << 6) | (frame_number & 0x3F))


def lane_record_words(lane, records, first_frame=0):
    """Record words of a lane's records with the lane bits set."""
    return [encode_record(lane, record.channel, record.not_subtracted, record.dropped,
                          record.amplitude, record.phase, first_frame + record.frame)
            for record in records]


def decode_word(word):
    """Fields of a readout word as a dict with 'type' sample, trailer, record,
    filler, sync or reserved."""
    word &= 0xFFFF_FFFF
    if word == WORD_SYNC:
        return {"type": "sync"}
    if word == WORD_FILLER:
        return {"type": "filler"}
    if word >> 31 == 0:
        low = word & 0x1FFF
        return {"type": "sample", "lane": (word >> 29) & 3, "channel": (word >> 26) & 7,
                "first": _signed13((word >> 13) & 0x1FFF),
                "second": None if low == NO_SAMPLE else _signed13(low)}
    tag = word >> 29
    if tag == WORD_TRAILER:
        return {"type": "trailer", "lane": (word >> 27) & 3, "channel": (word >> 24) & 7,
                "continuation": bool((word >> 23) & 1), "capped": bool((word >> 22) & 1),
                "count": (word >> 18) & 0xF, "dropped": (word >> 12) & 0x3F,
                "frame": word & 0xFFF}
    if tag == WORD_RECORD:
        return {"type": "record", "lane": (word >> 27) & 3, "channel": (word >> 24) & 7,
                "not_subtracted": bool((word >> 23) & 1), "dropped": bool((word >> 22) & 1),
                "amplitude": (word >> 10) & 0xFFF, "phase": (word >> 6) & 0xF,
                "frame": word & 0x3F}
    return {"type": "reserved", "word": word}


# Zero suppression

class Cluster(NamedTuple):
    """A closed cluster; first_frame is the 12-bit frame number of its first sample."""

    samples: tuple
    continuation: bool
    capped: bool
    first_frame: int
    count: int
    dropped: int = 0


def cluster_words(lane, channel, cluster):
    """Sample words, two samples each, then the trailer."""
    samples = cluster.samples
    words = [encode_sample(lane, channel, samples[index],
                           samples[index + 1] if index + 1 < len(samples) else None)
             for index in range(0, len(samples), 2)]
    words.append(encode_trailer(lane, channel, cluster.continuation, cluster.capped,
                                cluster.count, cluster.dropped, cluster.first_frame))
    return words


class _ChannelSuppress:
    def __init__(self):
        self.open = False
        self.continue_next = False
        self.continuation = False
        self.samples = []
        self.first_frame = 0
        self.previous = None
        self.previous_frame = 0
        self.previous_in_cluster = False


class ZeroSuppress:
    """Zero suppression of one lane's corrected stream, with every cluster admitted."""

    def __init__(self, lane, thresholds, first_frame=0):
        self.lane = lane
        self.thresholds = list(thresholds)
        self.first_frame = first_frame % FRAME_MODULUS
        self.channels = [_ChannelSuppress() for _ in range(CHANNELS)]
        self.opened = []
        self.opened_count = [0] * CHANNELS

    def push(self, frame, channel, value):
        """Take one issued sample; return the cluster it closes, or None."""
        state = self.channels[channel]
        frame_number = (self.first_frame + frame) % FRAME_MODULUS
        over = value > self.thresholds[channel]
        appended = False
        closed = None

        # open a cluster, or extend the open one
        if not state.open:
            if over or state.continue_next:
                state.open = True
                self.opened.append((channel, self.opened_count[channel]))
                self.opened_count[channel] += 1
                state.continuation = state.continue_next
                state.continue_next = False
                state.samples = []
                state.first_frame = frame_number
                if (not state.continuation and state.previous is not None
                        and not state.previous_in_cluster):
                    state.samples.append(state.previous)
                    state.first_frame = state.previous_frame
                state.samples.append(value)
                appended = True
        else:
            state.samples.append(value)
            appended = True

        # close on the post-sample or at the cap
        if state.open:
            capped = over and len(state.samples) == CLUSTER_MAX_SAMPLES
            if not over or capped:
                closed = Cluster(tuple(state.samples), state.continuation, capped,
                                 state.first_frame, len(state.samples))
                state.open = False
                state.continue_next = capped

        state.previous = value
        state.previous_frame = frame_number
        state.previous_in_cluster = appended
        return closed

    def open_samples(self, channel):
        """Samples of the channel's open cluster, or None."""
        state = self.channels[channel]
        return tuple(state.samples) if state.open else None


@dataclass
class SuppressResult:
    """clusters[c]: closed clusters of channel c in time order. words[c]: their
    words. order and opened: (channel, cluster index) in closing and in opening
    order. still_open[c]: the samples of a cluster left open at the end of the
    input, or None."""

    clusters: list
    words: list
    order: list
    still_open: list
    lane: int = 0
    opened: list = field(default_factory=list)

    def all_words(self):
        """Every word, clusters in closing order."""
        words = []
        for channel, index in self.order:
            words.extend(cluster_words(self.lane, channel, self.clusters[channel][index]))
        return words


def zero_suppress(lane, corrected, top_config, first_frame=0):
    """Clusters and words of one lane's corrected stream (drop field 0).

    corrected: [(frame, channel, value)] in issue order, as run_lane gives it.
    """
    unit = ZeroSuppress(lane, top_config.lane_thresholds(lane), first_frame)
    clusters = [[] for _ in range(CHANNELS)]
    words = [[] for _ in range(CHANNELS)]
    order = []
    for frame, channel, value in corrected:
        cluster = unit.push(frame, channel, value)
        if cluster is not None:
            order.append((channel, len(clusters[channel])))
            clusters[channel].append(cluster)
            words[channel].extend(cluster_words(lane, channel, cluster))
    still_open = [unit.open_samples(channel) for channel in range(CHANNELS)]
    opened = [entry for entry in unit.opened if entry[1] < len(clusters[entry[0]])]
    return SuppressResult(clusters, words, order, still_open, lane, opened)


# Readout stream parsing

@dataclass
class StreamContents:
    """clusters[(lane, channel)]: Cluster list. records[lane]: Record list with
    the 6-bit frame field. discarded: partial clusters cut off by a sync word.
    incomplete: sample words left without a trailer. errors: (index, word, text)."""

    clusters: dict
    records: dict
    syncs: int = 0
    fillers: int = 0
    discarded: list = field(default_factory=list)
    incomplete: dict = field(default_factory=dict)
    errors: list = field(default_factory=list)


def parse_stream(words):
    """Regroup a readout stream into clusters per channel and records per lane."""
    contents = StreamContents({}, {lane: [] for lane in range(LANES)})
    partial = {}
    for index, word in enumerate(words):
        fields = decode_word(word)
        kind = fields["type"]
        if kind == "sample":
            key = (fields["lane"], fields["channel"])
            samples = partial.setdefault(key, [])
            if len(samples) % 2:
                contents.errors.append((index, word, "sample word after a half-empty one"))
            if fields["first"] < -CORRECTED_MAX:
                contents.errors.append((index, word, "first sample is empty"))
            samples.append(fields["first"])
            if fields["second"] is not None:
                samples.append(fields["second"])
        elif kind == "trailer":
            key = (fields["lane"], fields["channel"])
            samples = partial.pop(key, [])
            if len(samples) != fields["count"]:
                contents.errors.append((index, word, f"trailer count {fields['count']} "
                                                     f"after {len(samples)} samples"))
            contents.clusters.setdefault(key, []).append(
                Cluster(tuple(samples), fields["continuation"], fields["capped"],
                        fields["frame"], fields["count"], fields["dropped"]))
        elif kind == "record":
            contents.records[fields["lane"]].append(
                Record(fields["channel"], fields["not_subtracted"], fields["dropped"],
                       fields["amplitude"], fields["phase"], fields["frame"]))
        elif kind == "sync":
            contents.syncs += 1
            contents.discarded.extend((key, tuple(samples)) for key, samples in partial.items())
            partial.clear()
        elif kind == "filler":
            contents.fillers += 1
        else:
            contents.errors.append((index, word, "reserved word"))
    contents.incomplete = {key: tuple(samples) for key, samples in partial.items()}
    return contents


# Top level

@dataclass
class TopResult:
    """lanes: LaneResult per lane. suppressed: SuppressResult per lane.
    clusters and records: what parse_stream should find when nothing is
    dropped (records with the 6-bit frame field). words: words per lane."""

    lanes: list
    suppressed: list
    clusters: dict
    records: dict
    words: list
    cycles: int

    def words_per_cycle(self):
        return sum(len(words) for words in self.words) / self.cycles if self.cycles else 0.0


def run_top(lane_configs, top_config, frames, restarts=(), first_frame=0):
    """Run the four lanes and zero suppression on 32-sample frames.

    lane_configs: one LaneConfig, or four. The strobe is common, so restarts
    apply to every lane. cycles counts 8 per frame.
    """
    configs = list(lane_configs) if isinstance(lane_configs, (list, tuple)) else [lane_configs] * LANES
    lanes = []
    suppressed = []
    clusters = {}
    records = {}
    words = []
    for lane in range(LANES):
        lane_frames = [frame[CHANNELS * lane:CHANNELS * (lane + 1)] for frame in frames]
        result = run_lane(configs[lane], lane_frames, restarts, first_frame)
        suppression = zero_suppress(lane, result.corrected, top_config, first_frame)
        lanes.append(result)
        suppressed.append(suppression)
        for channel in range(CHANNELS):
            if suppression.clusters[channel]:
                clusters[(lane, channel)] = list(suppression.clusters[channel])
        records[lane] = [record._replace(frame=(first_frame + record.frame) & 0x3F)
                         for record in result.records]
        words.append(suppression.all_words() + lane_record_words(lane, result.records, first_frame))
    return TopResult(lanes, suppressed, clusters, records, words, CHANNELS * len(frames))


def _match_in_order(expected, delivered, key):
    """Indices of expected matched, in order, by the delivered items, or None."""
    matched = []
    position = 0
    for item in delivered:
        while position < len(expected) and key(expected[position]) != key(item):
            position += 1
        if position == len(expected):
            return None
        matched.append(position)
        position += 1
    return matched


def check_admission(suppressed, delivered):
    """Check one lane's delivered clusters against the model when some were dropped.

    suppressed: the lane's SuppressResult. delivered: {channel: [Cluster]} as
    parse_stream gives them for the lane. Every delivered cluster must be a
    model cluster, in order, and its drop field must equal the clusters of the
    lane skipped before it in opening order (saturating at 63). Returns a dict
    with dropped (clusters skipped, for CLUSTER_DROP_COUNT), trailing (skipped
    after the last delivered one) and errors.
    """
    def content(cluster):
        return cluster[:5]

    errors = []
    admitted = {}
    for channel in range(CHANNELS):
        arrived = delivered.get(channel, [])
        matched = _match_in_order(suppressed.clusters[channel], arrived, content)
        if matched is None:
            errors.append(f"channel {channel}: delivered clusters are not model clusters in order")
            continue
        for cluster, index in zip(arrived, matched):
            admitted[(channel, index)] = cluster

    dropped = 0
    pending = 0
    for channel, index in suppressed.opened:
        cluster = admitted.get((channel, index))
        if cluster is None:
            dropped += 1
            pending += 1
            continue
        if cluster.dropped != min(pending, DROP_FIELD_MAX):
            errors.append(f"channel {channel} cluster {index}: drop field {cluster.dropped}, "
                          f"expected {min(pending, DROP_FIELD_MAX)}")
        pending = 0
    return {"dropped": dropped, "trailing": pending, "errors": errors}


def check_records(expected, delivered):
    """Check one lane's delivered records against the model when some were dropped.

    expected and delivered: Record lists with the 6-bit frame field. Delivered
    records must be model records in order, and exactly the first record after
    one or more skipped ones carries the dropped flag. Returns a dict with
    dropped, trailing and errors.
    """
    def content(record):
        return (record.channel, record.not_subtracted, record.amplitude, record.phase,
                record.frame)

    matched = _match_in_order(expected, delivered, content)
    if matched is None:
        return {"dropped": None, "trailing": None,
                "errors": ["delivered records are not model records in order"]}
    errors = []
    previous = -1
    for record, index in zip(delivered, matched):
        if record.dropped != (index > previous + 1):
            errors.append(f"record {index}: dropped flag {record.dropped}")
        previous = index
    return {"dropped": len(expected) - len(delivered), "trailing": len(expected) - previous - 1,
            "errors": errors}


# Stimulus

class PulseShape:
    """Normalized pulse against time since its peak, in samples.

    A Gaussian body of the given width, plus an ion tail that rises with
    tail_rise and decays with tail_time to tail_fraction of the peak. span is
    the number of samples after the peak over which the shape is evaluated.
    """

    def __init__(self, width=0.7, tail_fraction=0.08, tail_time=40.0, tail_rise=1.5,
                 span=200):
        self.width = width
        self.tail_fraction = tail_fraction
        self.tail_time = tail_time
        self.tail_rise = tail_rise
        self.span = span

    def __call__(self, time):
        value = math.exp(-time * time / (2 * self.width * self.width))
        if time > 0:
            value += (self.tail_fraction * (1 - math.exp(-time / self.tail_rise))
                      * math.exp(-time / self.tail_time))
        return value


DEFAULT_SHAPE = PulseShape()


def pulse_frames(frame_count, pulses, pedestal=0, noise=0.0, seed=0, shape=DEFAULT_SHAPE,
                 channels=CHANNELS):
    """ADC frames from pulses on a pedestal.

    pulses: (channel, time, amplitude) or (channel, time, amplitude, shape),
    time being the peak in samples of the channel (frame index, fractional).
    pedestal: one value or one per channel. noise: Gaussian RMS in ADC counts
    from a random.Random(seed). Samples are rounded and clipped to 0 to 1023.
    channels: 8 for a lane, 32 for the top.
    """
    pedestals = [pedestal] * channels if isinstance(pedestal, (int, float)) else list(pedestal)
    signal = [[0.0] * channels for _ in range(frame_count)]
    for pulse in pulses:
        channel, time, amplitude = pulse[:3]
        pulse_shape = pulse[3] if len(pulse) > 3 else shape
        start = max(0, math.floor(time) - 8)
        stop = min(frame_count, math.ceil(time) + getattr(pulse_shape, "span", 200))
        for index in range(start, stop):
            signal[index][channel] += amplitude * pulse_shape(index - time)
    generator = random.Random(seed)
    frames = []
    for values in signal:
        frame = []
        for channel in range(channels):
            value = pedestals[channel] + values[channel]
            if noise:
                value += generator.gauss(0.0, noise)
            frame.append(max(0, min(SAMPLE_MAX, _round_half_up(value))))
        frames.append(frame)
    return frames


def tail_template(shape=DEFAULT_SHAPE, offset=0.5, gain=1.0):
    """Q1.11 templates [8][129] for a shape (one callable, or one per channel).

    t[k] = round(2048 * shape(k + offset) / gain), saturated, with t[128] = 0.
    offset is the time since the peak that template sample 0 stands for. With
    the peak on sample n-1 (phase 8), a slot at age a is read halfway between
    t[a] and t[a+1], a + 1 samples after the peak, so offset is 0.5. gain is
    the fitted amplitude of a pulse of amplitude 1.
    """
    shapes = list(shape) if isinstance(shape, (list, tuple)) else [shape] * CHANNELS
    templates = []
    for channel_shape in shapes:
        template = [max(-2048, min(2047, _round_half_up(2048 * channel_shape(k + offset) / gain)))
                    for k in range(TEMPLATE_LENGTH)]
        template.append(0)
        templates.append(template)
    return templates
