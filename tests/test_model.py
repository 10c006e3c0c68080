# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import tcf_model as m  # noqa: E402


def flat_frames(count, pedestal=0):
    return [[pedestal] * 8 for _ in range(count)]


def put_bump(frames, fit_frame, channel=0, pedestal=0, values=(100, 200, 150)):
    """Place a three-sample bump that is fitted on fit_frame (A = 201, phase 10)."""
    for offset, value in enumerate(values):
        frames[fit_frame - 2 + offset][channel] = pedestal + value


def channel_values(result, channel):
    return [value for _, sample_channel, value in result.corrected if sample_channel == channel]


def constant_templates(value, channel=0):
    templates = [[0] * 129 for _ in range(8)]
    templates[channel] = [value] * 128 + [0]
    return templates


# Tail arithmetic

def test_phase_gain_table():
    assert m.PHASE_GAIN == (28, 21, 15, 10, 6, 3, 1, 0, 0, 1, 3, 6, 10, 15, 21, 28)
    print("PHASE_GAIN", m.PHASE_GAIN)


def test_tail_product_rounding():
    # 201 * (16 * 900 + 100 * 10) / 256 = 12091.4
    assert m.tail_product(1000, 900, 201, 10) == 12091
    assert m.tail_from_sum(11777) == 92

    # negative products round towards minus infinity
    assert m.tail_product(-1000, -900, 201, 10) == -12092
    assert m.tail_from_sum(-11778) == -92

    # half-way sums round up
    assert [m.tail_from_sum(total) for total in (63, 64, 192, -64, -65, -192, -193)] == \
        [0, 1, 2, 0, -1, -1, -2]


def test_corrected_saturation():
    assert m.correct(-1023, [3500 * 128]) == -4095
    assert m.correct(1023, [-3500 * 128]) == 4095
    assert m.correct(1023, [-3072 * 128]) == 4095
    assert m.correct(1023, [-3071 * 128]) == 4094


def test_widths_at_extremes():
    # every slot at the largest product still fits the 24-bit sum
    largest = m.tail_product(-2048, -2048, 4095, 0)
    assert largest == -524160
    assert m.tail_product(-2048, 2047, 4095, 15) == (4095 * (16 * 2047 - 4095 * 15)) >> 8
    assert m.tail_from_sum(6 * largest) == (6 * largest + 64) >> 7
    with pytest.raises(AssertionError):
        m.tail_from_sum(1 << 23)


def test_one_slot_through_lane():
    config = m.LaneConfig(pedestal=[100] * 8, threshold=[50] * 8)
    template = [0] * 129
    template[2] = 1000
    template[3] = 900
    config.templates[0] = template
    frames = flat_frames(10, 100)
    put_bump(frames, 4, pedestal=100)
    result = m.run_lane(config, frames)

    # age 2 reads t[2], t[3]; age 3 reads t[3], t[4] = 0
    assert result.records == [m.Record(0, False, False, 201, 10, 4)]
    assert channel_values(result, 0) == [0, 0, 100, 200, 150, 0, -94, -55, 0, 0]
    assert channel_values(result, 1) == [0] * 10
    print("one slot: corrected", channel_values(result, 0))


# Pulse fit

def test_fit_on_triangle():
    # triangle of height 400 and half-width 2, peak 0.25 after sample b
    a, b, c = 150, 350, 250
    assert m.fit_pulse(a, b, c) == (353, 10)

    frames = flat_frames(8)
    for index, value in enumerate((0, a, b, c, 0)):
        frames[index][3] = value
    config = m.LaneConfig(threshold=[100] * 8)
    result = m.run_lane(config, frames)
    assert result.records == [m.Record(3, False, False, 353, 10, 3)]
    assert result.pulse_count == 1
    print("triangle fit", result.records[0])


def test_fit_edges():
    assert m.fit_pulse(0, 100, 100) == (110, 15)
    assert m.fit_pulse(0, 100, 0) == (100, 8)
    assert m.fit_pulse(99, 100, -100) == (121, 0)
    assert m.fit_pulse(-4095, 4095, 4095) == (4095, 15)
    assert m.fit_pulse(-4095, 4095, -4095) == (4095, 8)


# Slot list

def test_insertion_at_age_two_and_freeing_after_127():
    config = m.LaneConfig(threshold=[50] * 8, templates=constant_templates(256))
    frames = flat_frames(140, 0)
    put_bump(frames, 4)
    result = m.run_lane(config, frames)
    values = channel_values(result, 0)

    # ages 2 to 126 give 25, age 127 interpolates towards t[128] = 0
    assert result.insertions == [m.Insertion(6, 0, 0)]
    assert values[5] == 0
    assert values[6:131] == [-25] * 125
    assert values[131] == -16
    assert values[132:] == [0] * 8
    print("insertion: frames 6 to 131 corrected")


def test_lowest_free_slot_and_overflow():
    config = m.LaneConfig(threshold=[50] * 8)
    frames = flat_frames(210)
    fits = [4, 14, 24, 34, 44, 54, 129, 160, 165, 200]
    for fit_frame in fits:
        put_bump(frames, fit_frame)
    result = m.run_lane(config, frames)

    # slot 0 is still at age 127 when the pulse fitted on 129 reads it
    assert [record.frame for record in result.records] == fits
    assert [record.not_subtracted for record in result.records] == \
        [False] * 5 + [True, True] + [False] * 3
    assert result.overflow == [2] + [0] * 7
    assert result.insertions == [m.Insertion(6, 0, 0), m.Insertion(16, 0, 1),
                                 m.Insertion(26, 0, 2), m.Insertion(36, 0, 3),
                                 m.Insertion(46, 0, 4), m.Insertion(162, 0, 0),
                                 m.Insertion(167, 0, 1), m.Insertion(202, 0, 2)]
    assert result.pulse_count == 10
    print("slots: insertions", result.insertions)


def test_slot_freed_one_sample_later():
    config = m.LaneConfig(threshold=[50] * 8)
    frames = flat_frames(140)
    for fit_frame in (4, 14, 24, 34, 44, 130):
        put_bump(frames, fit_frame)
    result = m.run_lane(config, frames)
    assert result.overflow == [0] * 8
    assert result.insertions[-1] == m.Insertion(132, 0, 0)


def test_two_slots():
    config = m.LaneConfig(threshold=[50] * 8, tail_slots=2)
    frames = flat_frames(40)
    for fit_frame in (4, 14, 24):
        put_bump(frames, fit_frame)
    result = m.run_lane(config, frames)
    assert result.overflow[0] == 1
    assert [record.not_subtracted for record in result.records] == [False, False, True]


# Re-arm

@pytest.mark.parametrize("hysteresis, fits", [
    (30, [m.Record(0, False, False, 201, 11, 3), m.Record(0, False, False, 158, 14, 9)]),
    (0, [m.Record(0, False, False, 201, 11, 3), m.Record(0, False, False, 134, 2, 7)]),
])
def test_hysteresis_rearm(hysteresis, fits):
    frames = flat_frames(12)
    for index, value in enumerate((0, 150, 200, 180, 90, 120, 130, 60, 150, 140, 0)):
        frames[index][0] = value
    config = m.LaneConfig(threshold=[100] * 8, hysteresis=hysteresis)
    result = m.run_lane(config, frames)
    assert result.records == fits
    print("hysteresis", hysteresis, "fits on frames", [record.frame for record in fits])


# Restarts

def test_restart_cancels_insertion_and_counts():
    config = m.LaneConfig(threshold=[50] * 8, templates=constant_templates(256))
    frames = flat_frames(10)
    put_bump(frames, 4)
    result = m.run_lane(config, frames, restarts={5})
    assert result.strobe_error_count == 1
    assert result.records == [m.Record(0, False, False, 201, 10, 4)]
    assert result.insertions == []
    assert channel_values(result, 0)[5:] == [0] * 5

    # an uncounted restart clears the same state
    result = m.run_lane(config, frames, restarts={5: False})
    assert result.strobe_error_count == 0
    assert result.insertions == []


def test_restart_clears_slots_and_history():
    config = m.LaneConfig(threshold=[50] * 8, templates=constant_templates(256))
    frames = flat_frames(30)
    put_bump(frames, 4)
    for index, value in ((17, 100), (18, 200), (19, 150), (20, 100)):
        frames[index][0] = value
    result = m.run_lane(config, frames, restarts={19: m.Restart(True, 3)})
    values = channel_values(result, 0)

    # the slot is gone after the restart, and y[n-2] reads as the cleared 0
    assert values[16] == -25
    assert values[19:22] == [150, 100, 0]
    assert result.records[-1] == m.Record(0, False, False, 157, 12, 20)
    assert len(result.records) == 2

    # only the new pulse is subtracted
    assert values[22:] == [-20] * 8
    assert result.insertions == [m.Insertion(6, 0, 0), m.Insertion(22, 0, 0)]

    # the early strobe issued channels 0 to 2 of frame 18
    frame_18 = [channel for frame, channel, _ in result.corrected if frame == 18]
    assert frame_18 == [0, 1, 2]


def test_strobe_restarts():
    table = m.strobe_restarts([0, 8, 16, 21, 29, 37, 53, 61, 78])
    assert table == {3: m.Restart(True, 5), 6: m.Restart(True, 8), 8: m.Restart(False, 8)}


def test_frame_numbers_wrap():
    config = m.LaneConfig(threshold=[50] * 8)
    frames = flat_frames(8)
    put_bump(frames, 3, channel=5)
    result = m.run_lane(config, frames, first_frame=4094)
    assert result.records[0].frame == 3
    assert m.decode_word(result.record_words[0])["frame"] == 1

    corrected = [(frame, 5, 100 if frame == 2 else 0) for frame in range(5)]
    top = m.TopConfig(zs_threshold=[50] * 32)
    clusters = m.zero_suppress(2, corrected, top, first_frame=4094).clusters[5]
    assert clusters == [m.Cluster((0, 100, 0), False, False, 4095, 3)]


# Zero suppression

def suppress(values, threshold=40, lane=1, channel=2):
    corrected = [(frame, channel, value) for frame, value in enumerate(values)]
    top = m.TopConfig(zs_threshold=[threshold] * 32)
    return m.zero_suppress(lane, corrected, top)


def test_cluster_normal_pulse():
    result = suppress([0, 0, 50, 120, 80, 30, 0, 0])
    cluster = m.Cluster((0, 50, 120, 80, 30), False, False, 1, 5)
    assert result.clusters[2] == [cluster]
    assert result.words[2] == [m.encode_sample(1, 2, 0, 50), m.encode_sample(1, 2, 120, 80),
                               m.encode_sample(1, 2, 30), m.encode_trailer(1, 2, 0, 0, 5, 0, 1)]
    assert result.still_open[2] is None
    print("normal cluster", cluster)


def test_cluster_without_previous_sample():
    assert suppress([60, 0]).clusters[2] == [m.Cluster((60, 0), False, False, 0, 2)]


def test_cluster_run_of_twenty():
    result = suppress([0] + [100] * 20 + [0, 0])
    assert result.clusters[2] == [
        m.Cluster((0,) + (100,) * 7, False, True, 0, 8),
        m.Cluster((100,) * 8, True, True, 8, 8),
        m.Cluster((100,) * 5 + (0,), True, False, 16, 6),
    ]
    assert len(result.words[2]) == 5 + 5 + 4
    print("run of 20: counts", [cluster.count for cluster in result.clusters[2]])


def test_cluster_cap_then_post_sample():
    result = suppress([0] + [100] * 7 + [0, 0])
    assert result.clusters[2] == [
        m.Cluster((0,) + (100,) * 7, False, True, 0, 8),
        m.Cluster((0,), True, False, 8, 1),
    ]


def test_cluster_of_eight_ending_under_threshold():
    result = suppress([0] + [100] * 6 + [0, 0, 0])
    assert result.clusters[2] == [m.Cluster((0,) + (100,) * 6 + (0,), False, False, 0, 8)]


def test_cluster_toggling():
    result = suppress([0, 50, 0, 50, 0, 50, 0])
    assert result.clusters[2] == [
        m.Cluster((0, 50, 0), False, False, 0, 3),
        m.Cluster((50, 0), False, False, 3, 2),
        m.Cluster((50, 0), False, False, 5, 2),
    ]


def test_pre_sample_after_gap():
    result = suppress([0, 50, 0, 0, 50, 0])
    assert result.clusters[2] == [
        m.Cluster((0, 50, 0), False, False, 0, 3),
        m.Cluster((0, 50, 0), False, False, 3, 3),
    ]


def test_cluster_left_open():
    result = suppress([0, 50, 60])
    assert result.clusters[2] == []
    assert result.still_open[2] == (0, 50, 60)


def test_channels_independent():
    corrected = []
    for frame in range(6):
        for channel in range(8):
            value = 100 if (channel == 1 and frame == 2) or (channel == 6 and frame == 3) else 0
            corrected.append((frame, channel, value))
    result = m.zero_suppress(0, corrected, m.TopConfig(zs_threshold=[50] * 32))
    assert result.clusters[1] == [m.Cluster((0, 100, 0), False, False, 1, 3)]
    assert result.clusters[6] == [m.Cluster((0, 100, 0), False, False, 2, 3)]
    assert result.order == [(1, 0), (6, 0)]
    assert sum(len(clusters) for clusters in result.clusters) == 2


# Words

def test_word_round_trips():
    generator = random.Random(7)
    for _ in range(500):
        lane = generator.randrange(4)
        channel = generator.randrange(8)
        first = generator.randint(-4095, 4095)
        second = generator.choice([None, generator.randint(-4095, 4095)])
        assert m.decode_word(m.encode_sample(lane, channel, first, second)) == {
            "type": "sample", "lane": lane, "channel": channel, "first": first, "second": second}

        fields = {"continuation": generator.random() < 0.5, "capped": generator.random() < 0.5,
                  "count": generator.randint(1, 8), "dropped": generator.randrange(64),
                  "frame": generator.randrange(4096)}
        word = m.encode_trailer(lane, channel, fields["continuation"], fields["capped"],
                                fields["count"], fields["dropped"], fields["frame"])
        assert word >> 29 == 0b100
        assert m.decode_word(word) == {"type": "trailer", "lane": lane, "channel": channel,
                                       **fields}

        fields = {"not_subtracted": generator.random() < 0.5, "dropped": generator.random() < 0.5,
                  "amplitude": generator.randrange(4096), "phase": generator.randrange(16),
                  "frame": generator.randrange(64)}
        word = m.encode_record(lane, channel, fields["not_subtracted"], fields["dropped"],
                               fields["amplitude"], fields["phase"], fields["frame"])
        assert word >> 29 == 0b101
        assert m.decode_word(word) == {"type": "record", "lane": lane, "channel": channel,
                                       **fields}

    assert m.decode_word(0xE000_0000) == {"type": "filler"}
    assert m.decode_word(0xF0E1_D2C3) == {"type": "sync"}
    assert m.decode_word(0xC000_0000)["type"] == "reserved"
    assert m.encode_sample(3, 7, -4095, None) == (0b0111_11 << 26) | (0x1001 << 13) | 0x1000
    assert m.encode_trailer(2, 1, 1, 0, 8, 70, 4095) == 0x91A3_FFFF
    print("word round trips: 1500 words")


def test_lane_record_words():
    records = [m.Record(4, True, False, 4095, 15, 65), m.Record(0, False, True, 1, 0, 3)]
    words = m.lane_record_words(3, records)
    assert words == [0xBC80_0000 | (4095 << 10) | (15 << 6) | 1, 0xB800_0000 | (1 << 22) | (1 << 10) | 3]
    assert all((word >> 27) & 3 == 0 for word in m.lane_record_words(0, records))


def test_parse_stream():
    generator = random.Random(3)
    top = m.TopConfig(zs_threshold=[60] * 32)
    config = m.LaneConfig(pedestal=[100] * 8, threshold=[50] * 8, templates=m.tail_template())
    queues = []
    expected_clusters = {}
    expected_records = {}
    for lane in range(4):
        pulses = [(channel, generator.uniform(5, 90), generator.uniform(150, 500))
                  for channel in range(8) for _ in range(2)]
        frames = m.pulse_frames(100, pulses, pedestal=100, noise=1.0, seed=lane)
        lane_result = m.run_lane(config, frames)
        suppressed = m.zero_suppress(lane, lane_result.corrected, top)
        for channel in range(8):
            expected_clusters[(lane, channel)] = suppressed.clusters[channel]
            queues.append(list(suppressed.words[channel]))
        expected_records[lane] = [record._replace(frame=record.frame & 63)
                                  for record in lane_result.records]
        queues.append(m.lane_record_words(lane, lane_result.records))

    # interleave the queues at random, keeping each queue's order
    stream = [m.WORD_SYNC]
    while any(queues):
        queue = generator.choice([queue for queue in queues if queue])
        stream.append(queue.pop(0))
        if generator.random() < 0.05:
            stream.append(m.WORD_FILLER)

    contents = m.parse_stream(stream)
    assert contents.errors == []
    assert contents.syncs == 1
    assert contents.incomplete == {}
    assert {key: value for key, value in contents.clusters.items()} == \
        {key: value for key, value in expected_clusters.items() if value}
    assert contents.records == expected_records
    print("parsed", len(stream), "words,", sum(map(len, contents.clusters.values())), "clusters")


def test_parse_stream_sync_cuts_cluster():
    words = [m.encode_sample(0, 1, 5, 6), m.WORD_SYNC, m.encode_sample(0, 1, 7),
             m.encode_trailer(0, 1, 0, 0, 1, 0, 9)]
    contents = m.parse_stream(words)
    assert contents.discarded == [((0, 1), (5, 6))]
    assert contents.clusters == {(0, 1): [m.Cluster((7,), False, False, 9, 1)]}
    assert contents.errors == []

    # a count that disagrees with the samples is reported
    contents = m.parse_stream([m.encode_sample(0, 1, 7), m.encode_trailer(0, 1, 0, 0, 2, 0, 9)])
    assert len(contents.errors) == 1


# Template memory

def test_template_words():
    templates = [[((channel * 997 + k * 31) % 4096) - 2048 for k in range(128)] + [0]
                 for channel in range(8)]
    words = m.template_words(templates)
    assert len(words) == 256
    for channel in range(8):
        for group in range(32):
            word = words[32 * channel + group]
            assert word >> 60 == 0
            for tap in range(5):
                assert (word >> (12 * tap)) & 0xFFF == templates[channel][4 * group + tap] & 0xFFF
    assert (words[31] >> 48) & 0xFFF == 0
    assert m.templates_from_words(words) == templates
    with pytest.raises(ValueError):
        m.template_words([[0] * 128 + [1]] * 8)


# Stimulus

def test_pulse_frames_and_template_cancel_tail():
    shape = m.PulseShape(tail_fraction=0.2)
    frames = m.pulse_frames(160, [(0, 10.0, 600)], pedestal=100, shape=shape)
    assert frames == m.pulse_frames(160, [(0, 10.0, 600)], pedestal=100, shape=shape)
    assert max(frame[0] for frame in frames) < 1024
    assert m.pulse_frames(20, [], pedestal=100, noise=2.0, seed=5) == \
        m.pulse_frames(20, [], pedestal=100, noise=2.0, seed=5)

    config = m.LaneConfig(pedestal=[100] * 8, threshold=[50] * 8,
                          templates=m.tail_template(shape))
    result = m.run_lane(config, frames)
    record = result.records[0]
    values = channel_values(result, 0)
    raw_tail = max(frame[0] - 100 for frame in frames[record.frame + 2:])
    residual = max(abs(value) for value in values[record.frame + 2:])
    assert record.phase == 8
    assert raw_tail > 80
    assert residual <= 6
    print("tail", raw_tail, "counts, residual", residual, "counts")


# Top level

def test_run_top_matches_lanes():
    generator = random.Random(11)
    pulses = [(channel, generator.uniform(5, 70), generator.uniform(150, 500))
              for channel in range(32)]
    frames = m.pulse_frames(80, pulses, pedestal=100, noise=1.0, seed=2, channels=32)
    config = m.LaneConfig(pedestal=[100] * 8, threshold=[50] * 8, templates=m.tail_template())
    top = m.TopConfig(zs_threshold=[60] * 32)
    result = m.run_top(config, top, frames)
    lane_2 = m.run_lane(config, [frame[16:24] for frame in frames])
    assert result.lanes[2].records == lane_2.records
    assert sum(len(records) for records in result.records.values()) == 32
    contents = m.parse_stream([word for words in result.words for word in words])
    assert contents.errors == []
    assert contents.clusters == result.clusters
    assert contents.records == result.records


def test_check_admission():
    values = [0, 100, 0, 0, 100, 0, 0, 100, 0, 0, 100, 0]
    corrected = [(frame, channel, values[frame] if channel in (1, 4) else 0)
                 for frame in range(len(values)) for channel in range(8)]
    suppressed = m.zero_suppress(0, corrected, m.TopConfig(zs_threshold=[50] * 32))
    assert len(suppressed.opened) == 8

    # drop channel 1's second and channel 4's second and third cluster
    delivered = {1: [suppressed.clusters[1][0], suppressed.clusters[1][2]._replace(dropped=2),
                     suppressed.clusters[1][3]._replace(dropped=1)],
                 4: [suppressed.clusters[4][0]]}
    check = m.check_admission(suppressed, delivered)
    assert check == {"dropped": 4, "trailing": 1, "errors": []}

    delivered[1][1] = delivered[1][1]._replace(dropped=1)
    assert len(m.check_admission(suppressed, delivered)["errors"]) == 1


def test_check_records():
    expected = [m.Record(channel, False, False, 100 + channel, 3, channel) for channel in range(6)]
    delivered = [expected[0], expected[2]._replace(dropped=True), expected[3]]
    assert m.check_records(expected, delivered) == {"dropped": 3, "trailing": 2, "errors": []}
    delivered[2] = delivered[2]._replace(dropped=True)
    assert len(m.check_records(expected, delivered)["errors"]) == 1


# Peak workload

def test_peak_workload():
    frame_count = 1200
    shape = m.PulseShape()
    config = m.LaneConfig(pedestal=[100] * 8, threshold=[80] * 8, hysteresis=20,
                          templates=m.tail_template(shape))
    top = m.TopConfig(zs_threshold=[80] * 32)

    # pulses every 25.2 to 26 samples on all 32 channels, 5 per 128 samples on average
    generator = random.Random(100)
    pulses = []
    for channel in range(32):
        time = generator.uniform(0, 25)
        while time < frame_count - 10:
            pulses.append((channel, time, generator.uniform(200, 600)))
            time += generator.uniform(25.2, 26.0)
    frames = m.pulse_frames(frame_count, pulses, pedestal=100, noise=1.0, seed=1, channels=32)
    result = m.run_top(config, top, frames)

    # one fit and one cluster per pulse
    clusters = [cluster for channel in result.clusters.values() for cluster in channel]
    pulse_count = sum(lane.pulse_count for lane in result.lanes)
    assert pulse_count == len(pulses)
    assert len(clusters) == len(pulses)
    for lane, lane_result in enumerate(result.lanes):
        print(f"lane {lane}: {lane_result.pulse_count} pulses, overflow {sum(lane_result.overflow)}")

    busy = [sum(counts) for counts in zip(*(lane.slot_busy for lane in result.lanes))]
    all_busy = busy[m.TAIL_SLOTS] / sum(busy)
    largest = max(cluster.count for cluster in clusters)
    mean_size = sum(cluster.count for cluster in clusters) / len(clusters)
    pulses_per_cycle = pulse_count / result.cycles
    words_per_cycle = result.words_per_cycle()
    print(f"peak workload: {pulses_per_cycle:.3f} pulses per cycle, "
          f"{words_per_cycle:.3f} words per cycle, clusters of {mean_size:.2f} samples "
          f"(largest {largest}), "
          f"all slots busy in {all_busy:.0%} of reads")
    assert largest <= 6
    assert all_busy > 0.75
    assert 0.150 <= pulses_per_cycle <= 0.160
    assert words_per_cycle <= 0.79
