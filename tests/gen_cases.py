#!/usr/bin/env python3
# Testbench case generator

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import tcf_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEADER = "// tests/gen_cases.py generated this file\n"

LANES = model.LANES
CHANNELS = model.CHANNELS

# ring script kinds
NO_OPERATION = 0
WRITE = 1
BROADCAST = 3
LOAD_TEMPLATES = 5
EXPECT = 7
EXPECT_DROPS = 8
SHOW = 9
EXPECT_RECORD_DROPS = 10

# node numbers
TOP = 0

FIFO_ROWS = 256

# cycles from the last strobe before a stop by which every closed cluster and record
# of that stop must have left the port
STOP_DEADLINE = 150

# lane registers
CONTROL = 0x0000
STATUS = 0x0001
HYSTERESIS = 0x0002
FRAME = 0x0003
PEDESTAL = 0x0010
THRESHOLD = 0x0018
OVERFLOW_COUNT = 0x0020
PULSE_COUNT = 0x0028
RECORD_DROP_COUNT = 0x0029
STROBE_ERROR_COUNT = 0x002A

# top registers
FIFO_HIGH_WATER = 0x0002
CLUSTER_DROP_COUNT = 0x0008
ZS_THRESHOLD = 0x0020

NARROW = model.PulseShape(tail_fraction=0.0)
WIDE = model.PulseShape(width=2.0)


def write_lines(path, lines):
    path.write_text(HEADER + "".join(line + "\n" for line in lines))


def frame_hex(samples):
    value = 0
    for index, sample in enumerate(samples):
        value |= (sample & 0x3FF) << (10 * index)
    return f"{value:080x}"


def script_entry(kind, node, address, data):
    return f"{kind:x}{node:x}{address:04x}{data & 0xFFFF:04x}"


class Stimulus:
    """ADC frames of all 32 channels, built from pulses and plateaus."""

    def __init__(self, frame_count, pedestals, noise, seed):
        self.frame_count = frame_count
        self.pedestals = list(pedestals)
        self.noise = noise
        self.seed = seed
        self.pulses = [[] for _ in range(LANES * CHANNELS)]
        self.plateaus = []

    def pulse(self, channel, time, amplitude, shape=model.DEFAULT_SHAPE):
        self.pulses[channel].append((channel % CHANNELS, time, amplitude, shape))

    def plateau(self, channel, first, last, level):
        self.plateaus.append((channel, first, last, level))

    def frames(self):
        lanes = []
        for lane in range(LANES):
            pulses = [pulse for channel in range(CHANNELS)
                      for pulse in self.pulses[CHANNELS * lane + channel]]
            pedestal = self.pedestals[CHANNELS * lane:CHANNELS * (lane + 1)]
            lanes.append(model.pulse_frames(self.frame_count, pulses, pedestal,
                                            self.noise, self.seed * 16 + lane))
        frames = [sum((lanes[lane][index] for lane in range(LANES)), [])
                  for index in range(self.frame_count)]
        for channel, first, last, level in self.plateaus:
            for index in range(first, last):
                frames[index][channel] = min(model.SAMPLE_MAX,
                                             frames[index][channel] + level)
        return frames


class Setup:
    """Register settings of the whole design."""

    def __init__(self, pedestals, thresholds, hysteresis, zs_thresholds, templates):
        self.pedestals = list(pedestals)
        self.thresholds = list(thresholds)
        self.hysteresis = hysteresis
        self.zs_thresholds = list(zs_thresholds)
        self.templates = templates

    def lane_config(self, lane):
        part = slice(CHANNELS * lane, CHANNELS * (lane + 1))
        return model.LaneConfig(self.pedestals[part], self.thresholds[part],
                                self.hysteresis, self.templates)

    def top_config(self):
        return model.TopConfig(self.zs_thresholds)

    def script(self, template_channels=(), run=True):
        lines = []
        for index in range(LANES * CHANNELS):
            lines.append(script_entry(WRITE, TOP, ZS_THRESHOLD + index,
                                      self.zs_thresholds[index]))
        for lane in range(LANES):
            for channel in range(CHANNELS):
                lines.append(script_entry(WRITE, lane + 1, PEDESTAL + channel,
                                          self.pedestals[CHANNELS * lane + channel]))
            for channel in range(CHANNELS):
                lines.append(script_entry(WRITE, lane + 1, THRESHOLD + channel,
                                          self.thresholds[CHANNELS * lane + channel]))
        lines.append(script_entry(BROADCAST, 5, HYSTERESIS, self.hysteresis))

        # no-operation commands that carry a write, which no node may take
        for node in range(8):
            lines.append(script_entry(NO_OPERATION, node, HYSTERESIS, self.hysteresis ^ 0x0A5))
        for first, count in channel_ranges(template_channels):
            lines.append(script_entry(LOAD_TEMPLATES, 0, 32 * first, 32 * count))
        for lane in range(LANES):
            lines.append(script_entry(EXPECT, lane + 1, HYSTERESIS, self.hysteresis))
            lines.append(script_entry(EXPECT, lane + 1, PEDESTAL + 7,
                                      self.pedestals[CHANNELS * lane + 7]))
        if run:
            lines.append(script_entry(BROADCAST, 7, CONTROL, 1))
            for lane in range(LANES):
                lines.append(script_entry(EXPECT, lane + 1, CONTROL, 1))
        return lines


def spacing_restarts(strobes):
    restarts = {}
    for frame, spacing in strobes.items():
        if spacing < model.FRAME_CYCLES:
            restarts[frame] = model.Restart(True, spacing)
        elif spacing > model.FRAME_CYCLES:
            restarts[frame] = model.Restart(spacing < model.IDLE_SPACING, CHANNELS)
    return restarts


def channel_ranges(channels):
    ranges = []
    for channel in sorted(set(channels)):
        if ranges and ranges[-1][0] + ranges[-1][1] == channel:
            ranges[-1][1] += 1
        else:
            ranges.append([channel, 1])
    return [tuple(entry) for entry in ranges]


class Segment:
    """Expected outputs of one stretch of traffic between core resets."""

    def __init__(self, name, setup, frames, restarts=None, allow_drops=False,
                 template_channels=(), run=True, first_frame=0, allow_record_drops=False,
                 strobes=None, run_clear_frames=None):
        self.name = name
        self.run_clear_frames = dict(run_clear_frames or {})
        self.strobes = dict(strobes or {})
        restarts = dict(restarts or {})
        restarts.update(spacing_restarts(self.strobes))
        self.allow_record_drops = allow_record_drops
        self.setup = setup
        self.frames = frames
        self.allow_drops = allow_drops
        self.template_channels = template_channels
        self.run = run
        self.lanes = []
        self.clusters = {}
        self.order = []
        self.records = []
        top = setup.top_config()
        for lane in range(LANES):
            lane_frames = [frame[CHANNELS * lane:CHANNELS * (lane + 1)] for frame in frames]
            result = model.run_lane(setup.lane_config(lane), lane_frames,
                                    restarts, first_frame)
            self.lanes.append(result)
            self.records.append(model.lane_record_words(lane, result.records, first_frame))
            self._suppress(lane, result.corrected, top, first_frame)

    def _suppress(self, lane, corrected, top, first_frame):
        unit = model.ZeroSuppress(lane, top.lane_thresholds(lane), first_frame)
        clusters = [[] for _ in range(CHANNELS)]
        opened = [0] * CHANNELS
        opens = []
        for frame, channel, value in corrected:
            was_open = unit.channels[channel].open
            closed = unit.push(frame, channel, value)
            if not was_open and (unit.channels[channel].open or closed is not None):
                opens.append((channel, opened[channel]))
                opened[channel] += 1
            if closed is not None:
                clusters[channel].append(closed)
        for channel in range(CHANNELS):
            if unit.open_samples(channel) is not None:
                raise AssertionError(f"{self.name}: lane {lane} channel {channel} "
                                     "ends with an open cluster")
            self.clusters[CHANNELS * lane + channel] = clusters[channel]
        self.order.append(opens)

    def pulse_count(self, lane, from_frame=0):
        return sum(1 for record in self.lanes[lane].records if record.frame >= from_frame)

    def final_script(self):
        lines = []
        for lane in range(LANES):
            result = self.lanes[lane]
            node = lane + 1
            lines.append(script_entry(EXPECT, node, PULSE_COUNT, min(result.pulse_count, 65535)))
            if self.allow_record_drops:
                lines.append(script_entry(EXPECT_RECORD_DROPS, node, RECORD_DROP_COUNT, 0))
            else:
                lines.append(script_entry(EXPECT, node, RECORD_DROP_COUNT, 0))
            lines.append(script_entry(EXPECT, node, STROBE_ERROR_COUNT, result.strobe_error_count))
            lines.append(script_entry(EXPECT, node, FRAME, result.frame_count % 4096))
            for channel in range(CHANNELS):
                lines.append(script_entry(EXPECT, node, OVERFLOW_COUNT + channel,
                                          result.overflow[channel]))
        for lane in range(LANES):
            lines.append(script_entry(EXPECT_DROPS, TOP, CLUSTER_DROP_COUNT + lane, lane))
        lines.append(script_entry(SHOW, TOP, FIFO_HIGH_WATER, 0))
        return lines

    def played_frames(self):
        """The frames as strobed, with zero frames where run is clear before a frame."""
        played = []
        for index, frame in enumerate(self.frames):
            played += [[0] * (LANES * CHANNELS)] * self.run_clear_frames.get(index, 0)
            played.append(frame)
        return played

    def write(self, folder, final=None):
        prefix = folder / self.name
        played = self.played_frames()
        write_lines(Path(f"{prefix}_frames.hex"), [frame_hex(frame) for frame in played])

        # clusters grouped by channel id, global index in that order
        words = []
        index_of = {}
        samples = 0
        for ident in range(LANES * CHANNELS):
            for position, cluster in enumerate(self.clusters[ident]):
                index_of[(ident, position)] = len(index_of)
                words.extend(model.cluster_words(ident // CHANNELS, ident % CHANNELS, cluster))
                samples += cluster.count
        write_lines(Path(f"{prefix}_clusters.hex"), [f"{word:08x}" for word in words])
        order = [index_of[(CHANNELS * lane + channel, position)]
                 for lane in range(LANES) for channel, position in self.order[lane]]
        write_lines(Path(f"{prefix}_order.hex"), [f"{entry:04x}" for entry in order])
        records = [word for lane in range(LANES) for word in self.records[lane]]
        write_lines(Path(f"{prefix}_records.hex"), [f"{word:08x}" for word in records])
        write_lines(Path(f"{prefix}_setup.hex"),
                    self.setup.script(self.template_channels, self.run))
        write_lines(Path(f"{prefix}_final.hex"), final if final is not None else self.final_script())
        sizes = [len(played), len(words), len(records), len(order),
                 int(self.allow_drops), samples, len(index_of), int(self.allow_record_drops),
                 len(self.strobes)]
        write_lines(Path(f"{prefix}_sizes.hex"), [f"{value:08x}" for value in sizes])
        if self.strobes:
            write_lines(Path(f"{prefix}_strobes.hex"),
                        [f"{frame:04x}{spacing:04x}" for frame, spacing in sorted(self.strobes.items())])
        busy = self.lanes[0].slot_busy
        print(f"  {self.name}: {len(self.frames)} frames, {len(index_of)} clusters, "
              f"{len(words)} cluster words, {len(records)} records, "
              f"slot use {busy}")


def write_run(name, segments, templates, plan=(), finals=None, extra_templates=None):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()
    print(f"{name}")
    for segment in segments:
        segment.write(folder, (finals or {}).get(segment.name))
    write_lines(folder / "templates.hex",
                [f"{word:016x}" for word in model.template_words(templates)])
    if extra_templates is not None:
        write_lines(folder / "templates_b.hex",
                    [f"{word:016x}" for word in extra_templates])
    plan = list(plan) + [0] * (16 - len(plan))
    write_lines(folder / "plan.hex", [f"{value & 0xFFFFFFFF:08x}" for value in plan])


def random_pedestals(generator, low=40, high=90):
    return [generator.randint(low, high) for _ in range(LANES * CHANNELS)]


def periodic_pulses(stimulus, generator, channels, first, last, spacings, amplitudes,
                    shape=model.DEFAULT_SHAPE):
    for channel in channels:
        time = first + generator.uniform(0, max(spacings))
        while time < last:
            stimulus.pulse(channel, time, generator.uniform(*amplitudes), shape)
            time += generator.choice(spacings) + generator.uniform(-0.3, 0.3)


def standard_setup(generator, zs=40, threshold=60, hysteresis=20, templates=None,
                   fit_channels=None):
    thresholds = [threshold] * (LANES * CHANNELS)
    if fit_channels is not None:
        thresholds = [threshold if index % CHANNELS in fit_channels else 4095
                      for index in range(LANES * CHANNELS)]
    return Setup(random_pedestals(generator), thresholds, hysteresis,
                 [zs] * (LANES * CHANNELS),
                 templates or model.tail_template(model.DEFAULT_SHAPE))


# Runs

def workload():
    generator = random.Random(1)
    setup = standard_setup(generator)

    # put channel 7 above 255 so that the pedestal's high byte is used
    for lane in range(LANES):
        setup.pedestals[CHANNELS * lane + 7] = 300 + 17 * lane
    frames = 2400
    stimulus = Stimulus(frames, setup.pedestals, 1.5, 1)
    periodic_pulses(stimulus, generator, range(32), 2, frames - 40, [25, 26], (250, 420))
    segment = Segment("main", setup, stimulus.frames(), template_channels=range(8))
    write_run("workload", [segment], setup.templates)


def core_reset():
    generator = random.Random(2)
    setup = standard_setup(generator, fit_channels=range(4))
    segments = []
    for name, frames in (("first", 420), ("second", 420), ("third", 360)):
        stimulus = Stimulus(frames, setup.pedestals, 1.5, len(segments) + 20)
        channels = [index for index in range(32) if index % 8 < 4]
        periodic_pulses(stimulus, generator, channels, 2, frames - 40, [20, 30, 40], (200, 400))
        periodic_pulses(stimulus, generator, [index for index in range(32) if index % 8 >= 4],
                        2, frames - 40, [30, 50], (100, 300), NARROW)
        segments.append(Segment(name, setup, stimulus.frames(),
                                template_channels=range(4) if name == "first" else ()))
    # reset frames of the first two segments, then for the writes into a reset the ns from the
    # reset to the write's arrival at the first and at the second ring edge, and the hold in cycles
    write_run("core_reset", segments, setup.templates, plan=[180, 150, 24, 62, 100])


def ring_reset():
    generator = random.Random(3)
    setup = standard_setup(generator, fit_channels=range(7))
    frames = 700
    quiet = (300, 380)
    stimulus = Stimulus(frames, setup.pedestals, 1.5, 3)
    channels = [index for index in range(32) if index % 8 < 7]
    periodic_pulses(stimulus, generator, channels, 2, quiet[0] - 10, [22, 30], (200, 400))
    periodic_pulses(stimulus, generator, channels, quiet[1], frames - 40, [22, 30], (200, 400))
    segment = Segment("main", setup, stimulus.frames(), template_channels=range(7))
    final = segment.final_script()
    final = [line for line in final if int(line[2:6], 16) != PULSE_COUNT]
    for lane in range(LANES):
        final.insert(0, script_entry(EXPECT, lane + 1, PULSE_COUNT,
                                     segment.pulse_count(lane, quiet[0])))
        if any(record.frame >= quiet[0] - 4 and record.frame < quiet[1]
               for record in segment.lanes[lane].records):
            raise AssertionError("ring_reset: a pulse is fitted in the quiet window")
    write_run("ring_reset", [segment], setup.templates, plan=[quiet[0] + 2, quiet[1]],
              finals={"main": final})
    kept = [script_entry(EXPECT, 2, PEDESTAL + channel, setup.pedestals[8 + channel])
            for channel in range(CHANNELS)]
    kept += [script_entry(EXPECT, 1, THRESHOLD + channel, setup.thresholds[channel])
             for channel in range(7)]
    kept += [script_entry(EXPECT, TOP, ZS_THRESHOLD + index, setup.zs_thresholds[index])
             for index in range(24, 31)]
    kept += [script_entry(EXPECT, lane + 1, HYSTERESIS, setup.hysteresis) for lane in range(LANES)]
    write_lines(CASES / "ring_reset" / "main_kept.hex", kept)


def admission():
    generator = random.Random(4)
    setup = standard_setup(generator, zs=40, fit_channels=())
    frames = 900
    stimulus = Stimulus(frames, setup.pedestals, 1.5, 4)
    periodic_pulses(stimulus, generator, range(32), 2, 120, [9, 10, 11], (200, 400), NARROW)
    for burst in (300, 450):
        for channel in range(32):
            stimulus.pulse(channel, burst + 0.1 * generator.random(), 300, NARROW)
    stimulus.plateau(10, 520, 820, 200)
    segment = Segment("main", setup, stimulus.frames(), allow_drops=True)
    stopped, stops = stopped_segment()
    # fill end, controlled drain frame, target rows, first burst, ready high, then the
    # stopped segment's first stop, frames strobed while run is clear, second stop,
    # deadline, and the clusters and records due at each stop (a byte per lane)
    write_run("admission", [segment, stopped], setup.templates,
              plan=[120, 150, 250, 300, 320] + stops)


def stopped_segment():
    """Lane 0 holds a cluster open on channel 0 while the lanes stop, first with run
    cleared and then with the strobes stopped. Lanes 1 to 3 close a short cluster on
    channel 0 and fit a pulse on channel 1 in the last four frames before each stop."""
    thresholds = [150 if index % CHANNELS == 1 else 4095 for index in range(LANES * CHANNELS)]
    setup = Setup([0] * (LANES * CHANNELS), thresholds, 20, [100] * (LANES * CHANNELS),
                  model.tail_template(model.DEFAULT_SHAPE))
    first_stop, second_stop, frame_count = 30, 60, 90
    run_clear = 20
    frames = [[0] * (LANES * CHANNELS) for _ in range(frame_count)]
    for frame in range(second_stop + 6):
        frames[frame][0] = 500
    for stop in (first_stop, second_stop):
        for lane in range(1, LANES):
            for frame in range(stop - 2 - lane, stop - 2):
                frames[frame][CHANNELS * lane] = 300
            for offset, value in enumerate((200, 400, 200)):
                frames[stop - 5 + offset][CHANNELS * lane + 1] = value
    restarts = {first_stop: model.Restart(False), second_stop: model.Restart(False)}
    segment = Segment("stopped", setup, frames, restarts=restarts, template_channels=[1],
                      run_clear_frames={first_stop: run_clear})

    # clusters closed and records fitted in each lane before each stop
    stops = [first_stop, run_clear, second_stop, STOP_DEADLINE]
    for stop in (first_stop, second_stop):
        clusters = 0
        records = 0
        for lane in range(LANES):
            unit = model.ZeroSuppress(lane, setup.top_config().lane_thresholds(lane))
            closed = sum(1 for frame, channel, value in segment.lanes[lane].corrected
                         if frame < stop and unit.push(frame, channel, value) is not None)
            if lane == 0 and unit.open_samples(0) is None:
                raise AssertionError("stopped: no cluster of lane 0 is open at a stop")
            fitted = sum(1 for record in segment.lanes[lane].records if record.frame < stop)
            clusters |= closed << (8 * lane)
            records |= fitted << (8 * lane)
        stops += [clusters, records]
        print(f"  stopped: at frame {stop} clusters {clusters:08x} records {records:08x}")
    return segment, stops


def calibration():
    generator = random.Random(5)
    templates = model.tail_template(WIDE)
    setup = standard_setup(generator, zs=100, threshold=150, templates=templates)
    frames = 520
    stimulus = Stimulus(frames, setup.pedestals, 1.0, 5)
    for burst in (100, 200, 300, 400):
        for channel in range(32):
            stimulus.pulse(channel, burst + 0.5, 300, WIDE)
    segment = Segment("main", setup, stimulus.frames(), template_channels=range(8))
    sizes = [cluster.count for clusters in segment.clusters.values() for cluster in clusters]
    print(f"  calibration cluster sizes {sorted(set(sizes))}")
    write_run("calibration", [segment], setup.templates)


def bist():
    generator = random.Random(6)
    setup = standard_setup(generator)
    stimulus = Stimulus(360, setup.pedestals, 1.5, 6)
    periodic_pulses(stimulus, generator, range(32), 2, 340, [11, 12, 13], (200, 400), NARROW)
    before = Segment("before", setup, stimulus.frames(), template_channels=range(8),
                     allow_drops=True)
    after_setup = standard_setup(generator, fit_channels=range(4))
    stimulus = Stimulus(420, after_setup.pedestals, 1.5, 7)
    periodic_pulses(stimulus, generator, range(32), 2, 380, [20, 30], (200, 400))
    after = Segment("after", after_setup, stimulus.frames(), template_channels=range(4))
    # FIFO rows to fill, and frames played after that while records back up, then for the writes
    # into BIST entry the ns from the rise of bist_mode to the write's arrival at the first and
    # at the second ring edge after the entry, and the hold in cycles
    write_run("bist", [before, after], after_setup.templates,
              plan=[FIFO_ROWS - 6, 60, 34, 74, 200])


def template_reset():
    generator = random.Random(7)
    setup = standard_setup(generator)
    idle = Segment("idle", setup, [], run=False)
    other = [generator.getrandbits(60) for _ in range(256)]
    # first word of each trial, and ring cycles from its last data byte to the reset
    write_run("template_reset", [idle], setup.templates,
              plan=[40, 0, 100, 2, 170, 4], finals={"idle": []}, extra_templates=other)


def records():
    generator = random.Random(8)
    setup = standard_setup(generator, zs=40)
    frames = 960
    stimulus = Stimulus(frames, setup.pedestals, 1.5, 8)
    time = 5.0
    while time < frames - 60:
        amplitudes = [generator.uniform(200, 420) for _ in range(32)]
        for channel in range(32):
            stimulus.pulse(channel, time, amplitudes[channel])
        time += generator.choice([26, 30, 34, 40])
    segment = Segment("main", setup, stimulus.frames(), allow_drops=True,
                      template_channels=range(8))
    for lane in range(LANES):
        if len(segment.records[lane]) > 240:
            raise AssertionError("records: a lane has more records than the queue holds")
    # stall end, ready percentage
    write_run("records", [segment], setup.templates, plan=[420, 60])
    run_clears(generator)


def run_clears(generator):
    """Ten stretches of traffic, each ended by a clear of CONTROL.run, and a pulse that
    channel 0 of every lane fits once run is set again. Channel 0 of every lane carries the
    number of its strobe, from 1 to 1000, below the fit threshold."""
    folder = CASES / "records"
    threshold = 1000
    lines = []
    for lane in range(LANES):
        lines.append(script_entry(WRITE, TOP, ZS_THRESHOLD + CHANNELS * lane, 0))
        lines.append(script_entry(WRITE, lane + 1, THRESHOLD, threshold))
    write_lines(folder / "clears_setup.hex", lines)

    # frames of each stretch, the pulse's samples, and each lane's record without its frame
    stretches = [generator.randint(10, 30) for _ in range(10)]
    pulse = [1008, 1020, 1012, 0]
    amplitude, phase = model.fit_pulse(*pulse[:3])
    records = [model.encode_record(lane, 0, False, False, amplitude, phase, 0)
               for lane in range(LANES)]
    write_lines(folder / "clears.hex", [f"{value:08x}" for value in stretches + pulse + records])
    print(f"  clears: stretches {stretches}, pulse amplitude {amplitude} phase {phase}")


def collisions():
    generator = random.Random(9)
    setup = standard_setup(generator, fit_channels=range(4))
    frames = 900
    stimulus = Stimulus(frames, setup.pedestals, 1.5, 9)
    for lane in range(LANES):
        for number in range(7):
            stimulus.pulse(8 * lane, 20 + 17 * number + 0.3 * lane, 300)
    channels = [index for index in range(32) if index % 8 in (1, 2, 3)]
    periodic_pulses(stimulus, generator, channels, 2, frames - 40, [18, 25, 33], (200, 400))
    periodic_pulses(stimulus, generator, [8 * lane for lane in range(LANES)], 200,
                    frames - 40, [30, 45], (200, 400))
    restarts = {400: model.Restart(True, 5), 600: model.Restart(True, 8),
                750: model.Restart(False, 8)}
    segment = Segment("main", setup, stimulus.frames(), restarts=restarts,
                      template_channels=range(4), run=False)
    for lane in range(LANES):
        if segment.lanes[lane].overflow[0] == 0:
            raise AssertionError("collisions: no overflow on channel 0")
    # early strobe frame and spacing, late strobe frame and spacing, template word,
    # strobe after an idle gap and its spacing
    write_run("collisions", [segment], setup.templates, plan=[400, 5, 600, 11, 37, 750, 20])


def noise():
    generator = random.Random(10)
    setup = standard_setup(generator, zs=30, threshold=50, hysteresis=15)
    frames = 1400
    stimulus = Stimulus(frames, setup.pedestals, 2.5, 10)
    for channel in range(32):
        time = generator.uniform(1, 40)
        while time < frames - 60:
            stimulus.pulse(channel, time, generator.uniform(60, 600))
            time += generator.expovariate(1 / 45) + 6
    segment = Segment("main", setup, stimulus.frames(), allow_drops=True,
                      template_channels=range(8))
    thresholds = threshold_segment(generator, setup.templates)
    # ready percentage
    write_run("noise", [segment, thresholds], setup.templates, plan=[70])


def spread_thresholds(generator):
    """Fit thresholds of one lane in which every bit from 0 to 9 is 0 in one
    channel and 1 in another. Channel 7 holds a single bit above them."""
    while True:
        values = [generator.randint(40, 840) for _ in range(CHANNELS - 1)]
        ones = [any(value >> bit & 1 for value in values) for bit in range(10)]
        zeros = [any(not value >> bit & 1 for value in values) for bit in range(10)]
        if all(ones) and all(zeros):
            return values


def threshold_segment(generator, templates):
    """Isolated pulses whose corrected peaks are T + 1 and T, then plateaus
    across idle, late and early strobes."""
    hysteresis = 15
    thresholds = []
    for lane in range(LANES):
        thresholds += spread_thresholds(generator)
        thresholds.append((1024 << (lane % 2)) + generator.randint(40, 400))
    zs_thresholds = [generator.randint(8, 24) for _ in range(LANES * CHANNELS)]
    setup = Setup(random_pedestals(generator), thresholds, hysteresis, zs_thresholds, templates)
    base = [value % 1024 for value in thresholds]
    frame_count = 330
    stimulus = Stimulus(frame_count, setup.pedestals, 0.0, 12)

    # set each amplitude so that the peak lands on its target after the tails
    # of the pulses fitted before it
    peaks = [10 + 14 * number for number in range(4)]
    for number, peak in enumerate(peaks):
        frames = stimulus.frames()
        for lane in range(LANES):
            lane_frames = [frame[CHANNELS * lane:CHANNELS * (lane + 1)] for frame in frames]
            result = model.run_lane(setup.lane_config(lane), lane_frames[:peak + 1])
            for frame, channel, value in result.corrected:
                if frame == peak:
                    index = CHANNELS * lane + channel
                    amplitude = base[index] + (1 - number % 2) - value
                    if setup.pedestals[index] + amplitude > model.SAMPLE_MAX:
                        raise AssertionError("thresholds: a peak does not fit the ADC range")
                    stimulus.pulse(index, peak, amplitude, NARROW)

    # plateaus between the suppression and the fit thresholds
    start = peaks[-1] + 140
    for first, last in ((0, 20), (40, 45), (46, 52), (70, 80), (90, 100)):
        for index in range(LANES * CHANNELS):
            stimulus.plateau(index, start + first, start + last, 32)
    strobes = {start + 10: 40, start + 46: 300, start + 75: 12, start + 95: 5}
    segment = Segment("thresholds", setup, stimulus.frames(), strobes=strobes)

    # every peak is on its target, and exactly the T + 1 peaks are fitted below 1024
    for lane in range(LANES):
        result = segment.lanes[lane]
        for frame, channel, value in result.corrected:
            if frame in peaks:
                target = base[CHANNELS * lane + channel] + (1 - peaks.index(frame) % 2)
                if value != target:
                    raise AssertionError(f"thresholds: lane {lane} channel {channel} peak {value}, "
                                         f"target {target}")
        fitted = sorted((record.channel, record.frame) for record in result.records)
        due = sorted((channel, peak + 1) for channel in range(CHANNELS - 1)
                     for number, peak in enumerate(peaks) if number % 2 == 0)
        if fitted != due:
            raise AssertionError(f"thresholds: lane {lane} fits {fitted}")

    # a threshold bit stuck at either value changes the records of every lane
    for lane in range(LANES):
        lane_frames = [frame[CHANNELS * lane:CHANNELS * (lane + 1)] for frame in segment.frames]
        for bit in range(12):
            for stuck in (0, 1):
                config = setup.lane_config(lane)
                config.threshold = [value | 1 << bit if stuck else value & ~(1 << bit)
                                    for value in config.threshold]
                if config.threshold == setup.lane_config(lane).threshold:
                    continue
                result = model.run_lane(config, lane_frames, spacing_restarts(strobes))
                if result.records == segment.lanes[lane].records:
                    raise AssertionError(f"thresholds: bit {bit} stuck at {stuck} in lane {lane} "
                                         "changes no record")
    return segment


def record_overflow():
    generator = random.Random(11)
    setup = standard_setup(generator, zs=4095, fit_channels=range(6))
    frames = 960
    stimulus = Stimulus(frames, setup.pedestals, 1.0, 11)
    channels = [index for index in range(32) if index % 8 < 6]
    periodic_pulses(stimulus, generator, channels, 2, frames - 40, [7], (250, 400), NARROW)
    segment = Segment("main", setup, stimulus.frames(), template_channels=range(6),
                      allow_record_drops=True)
    # frame at which the port starts taking words
    write_run("record_overflow", [segment], setup.templates, plan=[frames - 20])


RUNS = {
    "workload": workload,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "admission": admission,
    "calibration": calibration,
    "bist": bist,
    "template_reset": template_reset,
    "records": records,
    "collisions": collisions,
    "noise": noise,
    "record_overflow": record_overflow,
}


def main(names):
    for name in names or RUNS:
        RUNS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
