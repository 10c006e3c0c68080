# Reference model tests of STATUS[4]

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import tcf_model as m  # noqa: E402


def flat_frames(count, pedestal=0):
    return [[pedestal] * 8 for _ in range(count)]


def put_bump(frames, fit_frame, channel=0, pedestal=0, values=(100, 200, 150)):
    """Place a three-sample bump that is fitted on fit_frame."""
    for offset, value in enumerate(values):
        frames[fit_frame - 2 + offset][channel] = pedestal + value


def overflowing_frames(count=210, channel=0):
    """Six pulses within one slot lifetime, so that the sixth overflows on frame 54."""
    frames = flat_frames(count)
    for fit_frame in (4, 14, 24, 34, 44, 54):
        put_bump(frames, fit_frame, channel)
    return frames


def test_flag_clear_without_overflow():
    frames = flat_frames(60)
    for fit_frame in (4, 14, 24, 34, 44):
        put_bump(frames, fit_frame)
    result = m.run_lane(m.LaneConfig(threshold=[50] * 8), frames)
    assert result.overflow == [0] * 8
    assert not result.slot_overflow
    assert result.overflow_frames == []


def test_flag_set_by_overflow_of_any_channel():
    for channel in (0, 5, 7):
        result = m.run_lane(m.LaneConfig(threshold=[50] * 8), overflowing_frames(channel=channel))
        assert result.overflow[channel] == 1
        assert result.slot_overflow
        assert result.overflow_frames == [54]
    print("flag: set by the overflow on frame 54 of channels 0, 5 and 7")


def test_status_write_clears_and_later_overflow_sets():
    config = m.LaneConfig(threshold=[50] * 8)
    frames = overflowing_frames()
    assert not m.run_lane(config, frames, status_writes=(100,)).slot_overflow
    assert m.run_lane(config, frames, status_writes=(54,)).slot_overflow

    # an overflow after the write sets it again
    put_bump(frames, 150, channel=3)
    for fit_frame in (60, 70, 80, 90, 100, 160):
        put_bump(frames, fit_frame, channel=3)
    result = m.run_lane(config, frames, status_writes=(100,))
    assert result.overflow[3] == 2
    assert result.overflow_frames == [54, 150, 160]
    assert result.slot_overflow


def test_flag_ignores_counter_saturation():
    lane = m.Lane(m.LaneConfig(threshold=[50] * 8))
    lane.overflow[0] = m.COUNTER_MAX
    for frame in overflowing_frames():
        lane.issue_frame(frame)
    result = lane.result()
    assert result.overflow[0] == m.COUNTER_MAX
    assert result.slot_overflow


def test_flag_survives_restart_and_clears_with_new_lane():
    config = m.LaneConfig(threshold=[50] * 8)
    result = m.run_lane(config, overflowing_frames(), restarts={100: True})
    assert result.strobe_error_count == 1
    assert result.slot_overflow

    # a core reset or BIST starts a new lane
    assert not m.Lane(config).slot_overflow


def test_record_of_overflow_still_queued():
    result = m.run_lane(m.LaneConfig(threshold=[50] * 8), overflowing_frames())
    flagged = [record for record in result.records if record.not_subtracted]
    assert [record.frame for record in flagged] == result.overflow_frames
