#!/usr/bin/env python3
# Testbench cases of release 1.2

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco1"
HEADER = "// tests/gen_eco1_cases.py generated this file\n"

# ring script kinds of the patched testbench
EXPECT_FLAG = 11
EXPECT_FLAG_FIRST = 12

# Keep a flag access this many frames away from an overflow that would change its answer,
# because the fit, the record push and the ring crossing take a few frames.
MARGIN = 4

# frames after the last ring access before the first overflow of the stall segment
QUIET_FRAMES = 130

STATUS = 0x0001
FIFO_ROWS = 256


def load(source):
    """Import the model, then the generator of the other cases, which takes it."""
    sys.path.insert(0, str(source))
    from model import tcf_model
    if Path(tcf_model.__file__).resolve().parents[1] != Path(source).resolve():
        raise SystemExit(f"gen_eco1_cases: the model came from {tcf_model.__file__}, not {source}")
    if not hasattr(tcf_model.Lane, "write_status"):
        raise SystemExit(f"gen_eco1_cases: the model in {source} has no STATUS[4]")
    sys.path.insert(0, str(ROOT / "tests"))
    import gen_cases

    # keep each segment's restarts, so that its lanes can be run again with STATUS writes
    build = gen_cases.Segment.__init__

    def keep_restarts(segment, name, setup, frames, restarts=None, **options):
        build(segment, name, setup, frames, restarts, **options)
        segment.restarts = dict(restarts or {})
        segment.restarts.update(gen_cases.spacing_restarts(segment.strobes))

    gen_cases.Segment.__init__ = keep_restarts
    return tcf_model, gen_cases


class Cases:
    """Flag steps of one run, in the folder tests/cases/eco1/RUN."""

    def __init__(self, model, gen, name):
        self.model = model
        self.gen = gen
        self.name = name
        self.folder = CASES / name
        self.plan = []
        self.files = {}
        self.segments = []

    def entry(self, kind, node, address, data):
        return self.gen.script_entry(kind, node, address, data)

    def expect(self, lane, value, first=False):
        return self.entry(EXPECT_FLAG_FIRST if first else EXPECT_FLAG, lane + 1, STATUS,
                          0x0010 if value else 0)

    def clear(self, lane=None):
        if lane is None:
            return self.entry(self.gen.BROADCAST, 5, STATUS, 0)
        return self.entry(self.gen.WRITE, lane + 1, STATUS, 0)

    def script(self, name, lines):
        if not lines:
            raise AssertionError(f"{self.name}: script {name} is empty")
        self.files[f"{name}.hex"] = lines

    def closing(self, segment, writes=None):
        """The flag of every lane when the segment is closed, then a clear and a read back."""
        writes = writes or {}
        lines = []
        flags = []
        channels = self.gen.CHANNELS
        for lane in range(self.gen.LANES):
            lane_frames = [frame[channels * lane:channels * (lane + 1)] for frame in segment.frames]
            result = self.model.run_lane(segment.setup.lane_config(lane), lane_frames,
                                         segment.restarts, status_writes=writes.get(lane, ()))
            require(result.overflow == segment.lanes[lane].overflow,
                    f"{self.name}: lane {lane} of {segment.name} counts otherwise when run again")
            lines.append(self.expect(lane, result.slot_overflow))
            flags.append(int(result.slot_overflow))
        lines.append(self.clear())
        lines += [self.expect(lane, False) for lane in range(self.gen.LANES)]
        self.script(f"{segment.name}_flag", lines)
        print(f"  {segment.name}: STATUS[4] of lanes 0 to 3 at the close {flags}")

    def write(self):
        self.folder.mkdir(parents=True, exist_ok=True)
        for old in self.folder.glob("*.hex"):
            old.unlink()
        plan = list(self.plan) + [0] * (16 - len(self.plan))
        self.files["plan.hex"] = [f"{value:08x}" for value in plan]
        for name, lines in sorted(self.files.items()):
            (self.folder / name).write_text(HEADER + "".join(line + "\n" for line in lines))
        print(f"{self.name}: {', '.join(sorted(self.files))}")

        # segments of this release, written by the release 1.1 writer under this header
        previous = self.gen.HEADER
        self.gen.HEADER = HEADER
        try:
            for segment in self.segments:
                segment.write(self.folder)
        finally:
            self.gen.HEADER = previous


def overflows(segment, lane):
    return segment.lanes[lane].overflow_frames


def set_in(segment, lane, first, last):
    """Whether the lane counts an overflow between two frames, with the margin inside."""
    return any(first + MARGIN <= frame <= last - MARGIN for frame in overflows(segment, lane))


def quiet_in(segment, lane, first, last):
    """Whether the lane counts no overflow between two frames, with the margin outside."""
    return not any(first - MARGIN <= frame <= last + MARGIN for frame in overflows(segment, lane))


def require(condition, text):
    if not condition:
        raise AssertionError(text)


def rerun(gen, name):
    """Run a release 1.1 generator into a scratch folder and return what it wrote."""
    captured = {}
    original = gen.write_run

    def keep(run, segments, templates, plan=(), finals=None, extra_templates=None):
        captured.update(segments=segments, plan=list(plan), templates=templates)
        original(run, segments, templates, plan, finals, extra_templates)

    gen.write_run = keep
    try:
        gen.RUNS[name]()
    finally:
        gen.write_run = original
    return captured


def compare_release(gen, name, scratch):
    """The patched model must give every file of the locked cases unchanged."""
    made = sorted(path.name for path in (scratch / name).glob("*.hex"))
    kept = sorted(path.name for path in (ROOT / "tests" / "cases" / name).glob("*.hex"))
    require(made == kept, f"{name}: the patched model writes {made}, the locked cases hold {kept}")
    for file in made:
        require(filecmp.cmp(scratch / name / file, ROOT / "tests" / "cases" / name / file,
                            shallow=False),
                f"{name}: the patched model changes {file}")
    return len(made)


# Runs

def plain(cases, run):
    for segment in run["segments"]:
        cases.closing(segment)


def core_reset(cases, run):
    first = run["segments"][0]
    reset = run["plan"][0]

    # read a set and a clear flag before the first reset
    start, stop = 130, reset - 2
    set_lane, clear_lane = 0, 2
    require(set_in(first, set_lane, 0, start), "core_reset: lane 0 has no overflow before the read")
    require(quiet_in(first, clear_lane, 0, reset + 40), "core_reset: lane 2 counts an overflow")
    cases.plan += [start, stop]
    cases.script("first_before", [cases.expect(set_lane, True), cases.expect(clear_lane, False)])

    # the reset value in the first read after each release
    fresh = cases.model.Lane(first.setup.lane_config(0))
    cases.script("released", [cases.expect(lane, fresh.slot_overflow, first=True)
                              for lane in range(cases.gen.LANES)])
    cases.closing(run["segments"][2])


def ring_reset(cases, run):
    segment = run["segments"][0]
    quiet = (run["plan"][0] - 2, run["plan"][1])

    # Every lane counts overflows before the ring reset and none in the window without fits.
    lines = []
    for lane in range(cases.gen.LANES):
        require(set_in(segment, lane, 0, quiet[0]), f"ring_reset: lane {lane} has no overflow")
        require(quiet_in(segment, lane, quiet[0] + MARGIN, quiet[1] - MARGIN),
                f"ring_reset: lane {lane} counts an overflow in the quiet window")
        lines.append(cases.expect(lane, True, first=True))
    cases.script("released", lines)
    cases.closing(segment)


def bist(cases, run):
    before, after = run["segments"]

    # every lane has set its flag long before the FIFO is full and BIST starts
    start = 120
    for lane in range(cases.gen.LANES):
        require(set_in(before, lane, 0, start), f"bist: lane {lane} has no overflow before BIST")
    cases.plan += [start]
    cases.script("before_held", [cases.expect(lane, True) for lane in range(cases.gen.LANES)])
    fresh = cases.model.Lane(after.setup.lane_config(0))
    cases.script("released", [cases.expect(lane, fresh.slot_overflow, first=True)
                              for lane in range(cases.gen.LANES)])
    cases.closing(after)


def template_reset(cases, run):
    idle = run["segments"][0]
    require(not idle.frames, "template_reset: the idle segment has frames")
    cases.closing(idle)


def collisions(cases, run):
    segment = run["segments"][0]

    # Clear lane 2 between two of its overflows, and write a counter of lane 1 whose channel
    # fits nothing while lane 1's flag is set.
    start, stop = 150, 258
    counter_channel = 7
    require(quiet_in(segment, 2, start, stop), "collisions: lane 2 counts an overflow in the step")
    for lane in (0, 1, 3):
        require(set_in(segment, lane, 0, start), f"collisions: lane {lane} has no overflow")
    require(segment.lanes[1].overflow[counter_channel] == 0,
            "collisions: the channel of the counter write counts overflows")
    cases.plan += [start, stop]
    cases.script("main_cleared", [
        cases.clear(2),
        cases.expect(2, False),
        cases.entry(cases.gen.WRITE, 2, cases.gen.OVERFLOW_COUNT + counter_channel, 0),
        cases.expect(1, True),
        cases.entry(cases.gen.EXPECT, 2, cases.gen.OVERFLOW_COUNT + counter_channel, 0),
        cases.expect(0, True),
        cases.expect(3, True),
    ])

    # lane 2 sets its flag again in mid-traffic
    again = 300
    require(set_in(segment, 2, stop, again), "collisions: lane 2 has no overflow after the clear")
    cases.plan += [again]
    cases.script("main_again", [cases.expect(2, True)])
    cases.closing(segment, writes={2: (start,)})


def record_overflow(cases, run):
    main = run["segments"][0]
    gen = cases.gen

    # Clear every flag once the queues are full, read the drop counts, and read the flags after
    # overflows whose records the full queues drop.
    clear_first, clear_last = 700, 740
    drops_last = 775
    read_first, read_last = 800, 880
    for lane in range(gen.LANES):
        require(set_in(main, lane, drops_last, read_first),
                f"record_overflow: lane {lane} has no overflow after the drop counts are read")
    cases.plan += [clear_first, clear_last, drops_last, read_first, read_last]
    cases.script("main_full", [cases.clear()])
    cases.script("main_dropped", [cases.expect(lane, True) for lane in range(gen.LANES)])
    cases.closing(main, writes={lane: (clear_first,) for lane in range(gen.LANES)})

    # stall segment
    stall, steps = stall_segment(cases, run["templates"])
    cases.plan += steps
    cases.script("stall_quiet", [cases.expect(lane, True) for lane in range(gen.LANES)])
    cases.script("stall_queued", [cases.clear()] + [cases.expect(lane, False)
                                                    for lane in range(gen.LANES)])
    cases.closing(stall, writes={lane: (steps[4],) for lane in range(gen.LANES)})
    cases.segments.append(stall)

    # Send broadcast STATUS writes back to back among dense overflows, long before the clear,
    # so that some meet an overflow in one cycle for the ring node's assertion to judge.
    sweep_first, sweep_writes = 100, 24
    for lane in range(gen.LANES):
        dense = sum(1 for frame in overflows(main, lane) if sweep_first <= frame < sweep_first + 150)
        require(dense >= 40, f"record_overflow: lane {lane} counts {dense} overflows in the sweep")
    cases.plan += [sweep_first, sweep_writes]


def stall_segment(cases, templates):
    """Overflows that start 1,000 cycles after the setup, with the readout stalled until
    their records wait in the lane's queue, then a clear while they wait."""
    gen = cases.gen
    model = cases.model
    generator = random.Random(12)
    setup = gen.standard_setup(generator, zs=40, fit_channels=range(6))
    if setup.templates != templates:
        raise AssertionError("record_overflow: the stall segment needs the run's templates")
    frames = 330
    dense = (QUIET_FRAMES + 10, 240)
    stimulus = gen.Stimulus(frames, setup.pedestals, 1.0, 12)
    fitted = [index for index in range(32) if index % 8 < 6]
    clusters = [index for index in range(32) if index % 8 >= 6]

    # sparse fits first, then dense ones that overflow, and clusters that fill the FIFO
    gen.periodic_pulses(stimulus, generator, fitted, 2, dense[0] - 8, [34, 38], (250, 400),
                        gen.NARROW)
    gen.periodic_pulses(stimulus, generator, fitted, dense[0], dense[1], [7], (250, 400),
                        gen.NARROW)
    gen.periodic_pulses(stimulus, generator, clusters, 2, dense[1], [9, 10, 11], (200, 400),
                        gen.NARROW)
    segment = gen.Segment("stall", setup, stimulus.frames(), allow_drops=True,
                          template_channels=range(6))

    first = min(overflows(segment, lane)[0] for lane in range(gen.LANES))
    last = max(overflows(segment, lane)[-1] for lane in range(gen.LANES))
    require(first >= QUIET_FRAMES, f"record_overflow: the first overflow is at frame {first}")
    for lane in range(gen.LANES):
        require(len(segment.records[lane]) < 240, "record_overflow: a queue would fill")

    # frames of the steps: read the first flags, check that the FIFO is full before the last
    # overflow, clear once the overflows have stopped
    quiet_read = max(overflows(segment, lane)[0] for lane in range(gen.LANES)) + MARGIN
    fifo_check = last - 40
    clear = last + MARGIN + 2
    for lane in range(gen.LANES):
        waiting = sum(1 for record in segment.lanes[lane].records if record.frame > fifo_check)
        require(waiting > 2 * 8, f"record_overflow: lane {lane} fits only {waiting} records "
                "after the FIFO check")
    print(f"  stall: first overflow at frame {first}, last at {last}")
    return segment, [quiet_read, quiet_read + 80, fifo_check, FIFO_ROWS - 6, clear, frames]


RUNS = {
    "workload": plain,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "admission": plain,
    "calibration": plain,
    "bist": bist,
    "template_reset": template_reset,
    "records": plain,
    "collisions": collisions,
    "noise": plain,
    "record_overflow": record_overflow,
}


def main():
    parser = argparse.ArgumentParser(description="write the flag steps of every run")
    parser.add_argument("--model", type=Path, default=ROOT,
                        help="folder that holds the model/ package")
    parser.add_argument("runs", nargs="*", help="runs to write, all by default")
    arguments = parser.parse_args()
    model, gen = load(arguments.model)
    with tempfile.TemporaryDirectory() as scratch:
        gen.CASES = Path(scratch)
        for name in arguments.runs or RUNS:
            run = rerun(gen, name)
            count = compare_release(gen, name, Path(scratch))
            print(f"{name}: the patched model gives the {count} locked files unchanged")
            cases = Cases(model, gen, name)
            RUNS[name](cases, run)
            cases.write()


if __name__ == "__main__":
    main()
