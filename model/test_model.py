import filecmp
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import brander_sem as model  # noqa: E402
import make_cases  # noqa: E402

SHAPES = [(1, 0, 1), (2, 1, 4095), (4, 2, 3), (16, 8, 63), (16, 16, 24), (32, 0, 12), (20, 12, 6), (1, 31, 0)]


def impulse_response(rise, flat, pole_zero):
    def boxed(n):
        if n < 0:
            return 0
        return min(n + 1, rise) + (pole_zero if n < rise else 0)

    return [boxed(n) - boxed(n - rise - flat) for n in range(2 * rise + flat)]


def convolve(response, samples, n):
    return sum(weight * samples[n - index] for index, weight in enumerate(response))


def run_channel(shaper, samples, rise, flat, pole_zero, first=0):
    return [shaper.step(first + index, x, rise, flat, pole_zero) for index, x in enumerate(samples)]


# shaping

@pytest.mark.parametrize("rise, flat, pole_zero", SHAPES)
def test_output_forgets_history_after_2r_plus_f(rise, flat, pole_zero):
    sequence = make_cases.Sequence(rise * 1000 + flat * 10 + pole_zero)
    length = 2 * rise + flat
    samples = [sequence.integer(0, model.SAMPLE_MAX) for _ in range(200)]

    # stale memory, stale accumulators and a long tail before the restart
    stale = model.ChannelShaper([sequence.integer(0, model.SAMPLE_MAX) for _ in range(model.HISTORY)],
                                [sequence.integer(-16383, 16383) for _ in range(model.HISTORY)],
                                sequence.integer(0, model.MASK32), sequence.integer(0, model.MASK32))
    tail = [8000 + 6000 * 63 ** step // 64 ** step for step in range(77)]
    run_channel(stale, tail, rise, flat, pole_zero, first=-77)
    stale.restart()
    restarted = run_channel(stale, samples, rise, flat, pole_zero)

    fresh = run_channel(model.ChannelShaper(), samples, rise, flat, pole_zero)
    assert restarted == fresh

    response = impulse_response(rise, flat, pole_zero)
    direct = [convolve(response, samples, n) for n in range(length - 1, len(samples))]
    assert restarted[length - 1:] == direct


@pytest.mark.parametrize("rise, flat, pole_zero", SHAPES)
def test_constant_input_gives_r_times_r_plus_f(rise, flat, pole_zero):
    stale = model.ChannelShaper([9000 + index for index in range(model.HISTORY)],
                                [-5000 + 300 * index for index in range(model.HISTORY)])
    outputs = run_channel(stale, [1234] * 80, rise, flat, pole_zero)
    assert outputs[2 * rise + flat - 1:] == [rise * (rise + flat) * 1234] * (80 - 2 * rise - flat + 1)


def test_flat_top_is_r_times_m_plus_1_for_an_exact_exponential():
    rise, flat, baseline, height = 4, 2, 300, 8192
    pulse = [height >> step for step in range(14)]
    samples = [baseline] * 20 + [baseline + value for value in pulse] + [baseline] * 20
    outputs = run_channel(model.ChannelShaper(), samples, rise, flat, 1)
    level = rise * (rise + flat) * baseline
    assert outputs[20 + rise - 1:20 + rise + flat] == [level + rise * 2 * height] * (flat + 1)


@pytest.mark.parametrize("rise, flat, decay", [(16, 8, 63), (8, 8, 15), (4, 4, 7)])
def test_flat_top_is_near_r_times_m_plus_1_for_a_sampled_pulse(rise, flat, decay):
    baseline, height = 250, 9000
    pulse = make_cases.pulse_shape(height, 1, decay)
    samples = [baseline] * 80 + [baseline + value for value in pulse] + [baseline] * 10
    outputs = run_channel(model.ChannelShaper(), samples, rise, flat, decay)
    flat_top = outputs[80 + rise - 1:80 + rise + flat]
    ideal = rise * (rise + flat) * baseline + rise * (decay + 1) * height
    assert all(abs(value - ideal) <= rise * (decay + 1) for value in flat_top)


# rounding and clamps

@pytest.mark.parametrize("s, shift, amplitude", [
    (5, 0, 5), (5, 1, 3), (4, 1, 2), (12, 3, 2), (11, 3, 1), (13, 3, 2),
    (-4, 3, 0), (-5, 3, 0), (-1, 0, 0), (262143 * 8 + 3, 3, 262143), (262143 * 8 + 4, 3, 262143),
    (262142 * 8 + 4, 3, 262143), (262142 * 8 + 3, 3, 262142), (2 ** 31 - 1, 0, 262143),
])
def test_amplitude_rounds_half_up_and_clamps(s, shift, amplitude):
    assert model.round_amplitude(s, shift) == amplitude


@pytest.mark.parametrize("gain, offset, amplitude, energy", [
    (16384, 0, 1000, 1000),
    (1, 0, 8192, 1), (1, 0, 8191, 0), (3, 0, 8192, 2), (3, 0, 8191, 1), (8191, 0, 1, 0), (8192, 0, 1, 1),
    (16384, -1001, 1000, 0), (16384, -1000, 1000, 0), (16384, -999, 1000, 1),
    (0xFFFF, 0, 262143, 1048556), (0xFFFF, 18, 262143, 1048574), (0xFFFF, 19, 262143, 1048575),
    (0xFFFF, 20, 262143, 1048575),
    (0xFFFF, 0x7FFF, 262143, 1048575), (16384, -0x8000, 40000, 7232),
])
def test_energy_rounds_half_up_and_clamps(gain, offset, amplitude, energy):
    assert model.calibrate((gain << 16) | (offset & 0xFFFF), amplitude) == energy


# clusters

def test_clusters_above_2_20_kev_keep_their_order_and_difference():
    backs = model.build_clusters({2: 550000, 3: 550000, 10: 800000, 11: 800000})
    ranked, overflow = model.sort_clusters(backs)
    assert [cluster.total for cluster in ranked] == [1600000, 1100000] and not overflow
    front = model.Cluster(1600000, 10, 32)
    assert model.assign_pairs([front], ranked, 1000, 6) == [(front, ranked[0])]
    assert model.assign_pairs([front], ranked[1:], 1000, 6) == []


def test_fraction_edges():
    assert model.build_clusters({20: 700000, 21: 600000}) == [model.Cluster(1300000, 20, 29)]
    assert model.build_clusters({4: 0, 5: 1048575}) == [model.Cluster(1048575, 4, 63)]
    assert model.build_clusters({4: 1, 5: 1048575}) == [model.Cluster(1048576, 4, 63)]
    assert model.build_clusters({4: 0, 5: 0}) == [model.Cluster(0, 4, 0)]
    assert model.build_clusters({4: 5, 5: 0}) == [model.Cluster(5, 4, 0)]
    assert model.build_clusters({9: 777}) == [model.Cluster(777, 9, 0)]
    assert model.build_clusters({0: 100, 1: 300}) == [model.Cluster(400, 0, 48)]
    assert model.build_clusters({0: 101, 1: 300}) == [model.Cluster(401, 0, 47)]
    assert model.build_clusters({30: 10, 31: 10}) == [model.Cluster(20, 30, 32)]


def test_full_width_sum_and_saturated_pair_word():
    table = {strip: model.ENERGY_MAX for strip in range(32)}
    cluster = model.build_clusters(table)[0]
    assert cluster.total == 32 * model.ENERGY_MAX < 1 << 25
    word = model.pair_word(cluster, model.Cluster(5, 3, 1))
    assert word >> 62 == 1 and (word >> 42) & model.ENERGY_MAX == model.ENERGY_MAX
    word = model.pair_word(model.Cluster(5, 3, 1), cluster)
    assert word >> 62 == 1 and (word >> 22) & model.ENERGY_MAX == model.ENERGY_MAX
    assert model.pair_word(model.Cluster(model.ENERGY_MAX, 0, 0), model.Cluster(5, 3, 1)) >> 62 == 0


def test_sort_ties_go_to_the_lower_strip():
    clusters = [model.Cluster(900, 20, 0), model.Cluster(900, 4, 0), model.Cluster(1500, 30, 0),
                model.Cluster(900, 12, 0), model.Cluster(1500, 8, 0)]
    ranked, _ = model.sort_clusters(clusters)
    assert [cluster.lowest for cluster in ranked] == [8, 30, 4, 12, 20]


def test_sort_keeps_the_largest_clusters():
    clusters = [model.Cluster(100, strip, 0) for strip in range(0, 22, 3)]
    clusters += [model.Cluster(5000, 24, 0), model.Cluster(5000, 27, 0)]
    ranked, overflow = model.sort_clusters(clusters)
    assert [cluster.lowest for cluster in ranked[:2]] == [24, 27] and len(ranked) == 10 and not overflow

    many = [model.Cluster(1000 + strip, strip, 0) for strip in range(17)]
    ranked, overflow = model.sort_clusters(many)
    assert overflow and len(ranked) == model.CLUSTERS and min(cluster.total for cluster in ranked) == 1001


# pairing

def test_match_bound_uses_the_larger_shifted_energy():
    bound = 1000 + (1500000 >> 6)
    assert model.compatible(1500000, 1500000 - bound, 1000, 6)
    assert not model.compatible(1500000, 1500000 - bound - 1, 1000, 6)
    assert model.compatible(1500000 - bound, 1500000, 1000, 6)
    assert model.compatible(131, 99, 0, 2) and not model.compatible(131, 98, 0, 2)
    assert model.compatible(98, 131, 1, 2) and not model.compatible(97, 131, 1, 2)


def test_assignment_takes_the_first_compatible_unused_back():
    fronts = [model.Cluster(10000, 4, 0), model.Cluster(9600, 8, 0)]
    backs = [model.Cluster(10600, 6, 0), model.Cluster(9500, 9, 0)]
    pairs = model.assign_pairs(fronts, backs, 1000, 6)
    assert [(front.lowest, back.lowest) for front, back in pairs] == [(4, 6), (8, 9)]

    fronts = [model.Cluster(10000, 4, 0), model.Cluster(10500, 8, 0), model.Cluster(3000, 20, 0)]
    backs = [model.Cluster(10900, 6, 0), model.Cluster(9900, 9, 0)]
    ranked, _ = model.sort_clusters(fronts)
    pairs = model.assign_pairs(ranked, backs, 1000, 6)
    assert [(front.lowest, back.lowest) for front, back in pairs] == [(8, 6), (4, 9)]


# lane register writes during traffic

def strip_hits(setup, high, low, writes=(), strip_in_lane=0, period=4):
    """Hits of lane 0 with thresholds of 1000, samples of one strip from the period on, and writes at
    edges counted from that strip's high-gain sample in the period."""
    high_channel = model.channel_number(0, strip_in_lane, model.HIGH)
    thresholds = [(0x110 + slot, 1000) for slot in range(model.SLOTS)]
    registers = model.Registers.from_writes(thresholds + list(setup))
    traces = [[0] * 48 for _ in range(model.CHANNELS)]
    for channel, samples in ((high_channel, high), (high_channel + 1, low)):
        for index, value in enumerate(samples):
            traces[channel][period + index] = value
    stimulus = model.Stimulus.from_traces(traces)
    first = model.SLOTS * period + 2 * strip_in_lane
    timed = [(first + edge, address, data) for edge, address, data in writes]
    return [(hit.strip_in_lane, hit.gain_range, hit.amplitude, hit.sample - period)
            for hit in model.shape_lanes(registers, stimulus, 47, timed) if hit.lane == 0]


def test_delay_write_after_the_trigger_drops_its_flat_top():
    setup = [(0x100, 0x00060001)]
    assert strip_hits(setup, [2500], [312]) == [(0, model.HIGH, 0, 6)]
    assert strip_hits(setup + [(0x100, 0x00000001)], [2500], [312]) == [(0, model.HIGH, 2500, 0)]
    for edge in (-20, -16, -15, -1, 0, 1, 2, 3, 8, 13, 15, 16, 17, 50, 95, 96):
        assert strip_hits(setup, [2500], [312], [(edge, 0x100, 0x00000001)]) == [], edge
    for edge in (97, 98, 112, 113):
        assert strip_hits(setup, [2500], [312], [(edge, 0x100, 0x00000001)]) == [(0, model.HIGH, 0, 6)], edge


def test_pole_zero_write_after_the_flat_top_sample_keeps_the_old_factor():
    setup = [(0x100, 0x00020001)]
    high, low = [3000, 3000, 16383], [400, 400, 800]
    assert strip_hits(setup + [(0x101, 0x0FA00FA0)], high, low) == [(0, model.LOW, 262143, 2)]
    for edge in (-4, 0, 1, 16, 17, 31, 32):
        assert strip_hits(setup, high, low, [(edge, 0x101, 0x0FA00FA0)]) == [], edge
    for edge in (33, 34, 37, 47, 48, 49, 59):
        assert strip_hits(setup, high, low, [(edge, 0x101, 0x0FA00FA0)]) == [(0, model.LOW, 800, 2)], edge


def test_rise_and_flat_write_gives_the_old_flat_top_or_none():
    setup = [(0x100, 0x00010203)]
    assert strip_hits(setup, [2000], [0]) == [(0, model.HIGH, 4000, 1)]
    assert strip_hits(setup + [(0x100, 0x00010001)], [2000], [0]) == [(0, model.HIGH, 0, 1)]
    edges = (-4, 0, 1, 5, 12, 15, 16, 17, 18, 31, 32, 33, 39)
    outcomes = {edge: strip_hits(setup, [2000], [0], [(edge, 0x100, 0x00010001)]) for edge in edges}
    assert all(found == [] for edge, found in outcomes.items() if edge <= 16)
    assert all(found == [(0, model.HIGH, 4000, 1)] for edge, found in outcomes.items() if edge > 16)


def test_restart_is_made_strip_by_strip():
    # the write's edge falls between the two strips' flat-top samples
    setup = [(0x100, 0x00010001)]
    for strip_in_lane, found in ((0, [(0, model.HIGH, 0, 1)]), (1, [])):
        assert strip_hits(setup, [2500], [0], [(17 - 2 * strip_in_lane, 0x101, 0)], strip_in_lane) == found


def test_scale_and_sat_code_apply_from_the_edge_of_each_channel():
    setup = [(0x100, 0x00000001)]
    for edge, amplitude in ((-3, 1250), (0, 1250), (1, 2500), (5, 2500)):
        assert strip_hits(setup, [2500], [312], [(edge, 0x102, 0x00000101)]) == [(0, model.HIGH, amplitude, 0)]
    for edge, found in ((0, (model.LOW, 312)), (1, (model.HIGH, 2500))):
        assert strip_hits(setup, [2500], [312], [(edge, 0x005, 2000)]) == [(0, *found, 0)]
    saturated = setup + [(0x005, 2000)]
    for edge, amplitude in ((0, 156), (1, 156), (2, 312)):
        assert strip_hits(saturated, [2500], [312], [(edge, 0x102, 0x00000100)]) == [(0, model.LOW, amplitude, 0)]


def test_lowered_threshold_counts_as_a_rise_against_the_one_then_in_force():
    setup = [(0x100, 0x00000001), (0x110, 2000)]
    assert strip_hits(setup, [1500] * 8, [0] * 8) == []
    assert strip_hits(setup, [1500] * 8, [0] * 8, [(32, 0x110, 1000)]) == [(0, model.HIGH, 1500, 2)]


# fifo, arbiter and windows

def make_hit(lane, edge):
    return model.Hit(lane, 0, model.HIGH, 100, 0, 0, edge)


def test_full_fifo_drops_even_when_read_at_the_same_edge():
    hits = sorted((make_hit(lane, edge) for edge in range(5, 13) for lane in (0, 1)),
                  key=lambda hit: (hit.fifo_edge, hit.lane))
    grants, drops, peak = model.arbitrate(hits)
    assert [(drop.edge, drop.hit.lane, drop.granted_same_lane) for drop in drops] == [(11, 1, True), (12, 0, True)]
    assert [(edge, hit.lane) for edge, hit in grants[:4]] == [(6, 0), (7, 1), (8, 0), (9, 1)]
    assert peak == [4, 4, 0, 0, 0, 0, 0, 0]


def test_round_robin_starts_at_lane_0_and_follows_the_last_grant():
    hits = [make_hit(lane, 40) for lane in (2, 5, 7)] + [make_hit(0, 41), make_hit(6, 42)]
    grants, _, _ = model.arbitrate(hits)
    assert [(edge, hit.lane) for edge, hit in grants] == [(41, 2), (42, 5), (43, 6), (44, 7), (45, 0)]


def test_windows_open_close_and_drop_duplicates():
    def arrival(edge, strip, side=model.FRONT):
        lane = 4 * side + strip // 8
        return model.Arrival(edge, model.Hit(lane, strip % 8, model.HIGH, 1, 0, 0, 0), 10)

    arrivals = [arrival(100, 1), arrival(115, 2), arrival(116, 3), arrival(120, 3), arrival(131, 4, model.BACK),
                arrival(132, 5), arrival(200, 1)]
    windows, duplicates = model.collect_windows(arrivals, 16)
    assert [(window.open_edge, window.close_edge) for window in windows] == [(100, 116), (116, 132), (132, 148),
                                                                            (200, 216)]
    assert [drop.edge for drop in duplicates] == [120]
    assert windows[1].tables == [{3: 10}, {4: 10}]


# event buffer, with event_ready high

def drain(offers):
    buffer = model.EventBuffer()
    records = [buffer.offer(close, words, slots) for close, words, slots in offers]
    buffer.drain()
    return buffer, records


def test_empty_buffer_sends_the_header_at_36_and_the_first_pair_at_39():
    _, records = drain([(1000, 4, [0, 1, 2]), (1100, 1, []), (1200, 17, list(range(16)))])
    assert [record.commit_edge for record in records] == [1032, 1132, 1232]
    assert records[0].transfers == [1036, 1039, 1040, 1041]
    assert records[1].transfers == [1136]
    assert records[2].transfers == [1236] + list(range(1239, 1254 + 1))


def test_header_read_ahead_follows_without_a_gap():
    _, (first, second) = drain([(1000, 17, list(range(16))), (1016, 4, [2, 5, 9])])
    assert first.transfers[-1] == 1054
    assert second.transfers == [1055, 1056, 1057, 1058]


def test_writer_on_the_memory_delays_one_pair_word():
    # the third record's pair in slot 0 is written into memory 0 at edge 1032 + 14
    _, (first, second, third) = drain([(1000, 17, list(range(16))), (1016, 1, []), (1032, 2, [0])])
    assert first.transfers == [1036] + list(range(1039, 1048 + 1)) + list(range(1050, 1055 + 1))
    assert second.transfers == [1056]
    assert third.transfers == [1068, 1071]


def test_full_windows_every_16_cycles_drop_as_the_rtl_does():
    # the RTL drops window 89 first, then every third, under the same stream
    buffer, records = drain([(1000 + 16 * index, 17, list(range(16))) for index in range(120)])
    dropped = [index for index, record in enumerate(records) if record is None]
    assert dropped == list(range(89, 120, 3))

    sent = [record.transfers for record in records if record]
    edges = [edge for transfers in sent for edge in transfers]
    assert edges == sorted(edges) and len(set(edges)) == len(edges)
    assert buffer.least_free < model.RECORD_WORDS


# registers and the slot check

SLOT_SLIPS = model.COUNTERS["SLOT_SLIPS"]


def slip_readings(slots, write_edges=(), check=None):
    check = check if check is not None else model.SlotCheck()
    return [check.edge(slot, SLOT_SLIPS if edge in write_edges else None) for edge, slot in enumerate(slots)]


def test_id_and_counter_addresses():
    assert model.Registers().read(0x000) == 0x42530002
    assert list(model.COUNTERS.values()) == [0x010, 0x011, 0x012, 0x013, 0x014]
    counters = model.StatusCounters()
    assert [counters.read(address) for address in range(0x010, 0x015)] == [0] * 5
    with pytest.raises(ValueError):
        counters.read(0x015)


def test_slots_in_order_never_slip():
    slots = [(7 + edge) % model.SLOTS for edge in range(70)]
    assert slip_readings(slots) == [0] * 70
    assert model.slot_slips(slots) == 0


def test_single_slip_is_counted_at_the_next_edge():
    # slot 9 taken at edge 3 breaks the count, and counting resumes from it
    slots = [0, 1, 2, 9, 10, 11, 12]
    assert slip_readings(slots) == [0, 0, 0, 0, 1, 1, 1]
    assert model.slot_slips(slots) == 1


def test_repeated_slot():
    assert slip_readings([3, 4, 4, 5, 6, 7]) == [0, 0, 0, 1, 1, 1]
    assert slip_readings([4, 4, 4, 4, 5, 6]) == [0, 0, 1, 2, 3, 3]
    assert model.slot_slips([4, 4, 4, 4, 5]) == 3


def test_backwards_sequence_slips_at_every_edge():
    slots = [9, 8, 7, 6, 5, 6]
    assert slip_readings(slots) == [0, 0, 1, 2, 3, 4]
    assert model.slot_slips(slots) == 4


def test_several_slips_in_a_row():
    slots = [0, 5, 9, 2, 14, 15, 0, 1]
    assert slip_readings(slots) == [0, 0, 1, 2, 3, 4, 4, 4]
    assert model.slot_slips(slots) == 4


def test_wrap_from_15_to_0_is_not_a_slip():
    assert slip_readings([14, 15, 0, 1, 15, 0]) == [0, 0, 0, 0, 0, 1]


def test_first_sample_after_a_core_reset_has_no_predecessor():
    assert slip_readings([11, 12, 13]) == [0, 0, 0]
    assert model.slot_slips([11, 12, 13]) == 0

    check = model.SlotCheck()
    assert slip_readings([0, 1, 6, 6, 7], check=check) == [0, 0, 0, 1, 2]
    check.reset()
    assert check.counters.read(SLOT_SLIPS) == 0

    # slot 3 follows slot 7 before the reset, but is the first sample after it
    assert slip_readings([3, 4, 5, 5, 6], check=check) == [0, 0, 0, 0, 1]


def test_counter_saturates():
    check = model.SlotCheck()
    check.counters.values["SLOT_SLIPS"] = model.MASK32 - 2
    assert slip_readings([0, 0, 0, 0, 0, 0], check=check) == [model.MASK32 - 2, model.MASK32 - 2, model.MASK32 - 1,
                                                               model.MASK32, model.MASK32, model.MASK32]

    counters = model.StatusCounters()
    counters.values["FIFO_DROPS"] = model.MASK32 - 3
    counters.edge({"FIFO_DROPS": 8})
    assert counters.read(0x010) == model.MASK32


def test_write_clears_and_loses_a_slip_at_the_same_edge():
    slots = [0, 1, 2, 9, 10, 10, 11, 12]

    # slip at edge 3, counted at edge 4, where the write takes effect
    assert slip_readings(slots, write_edges={4}) == [0, 0, 0, 0, 0, 0, 1, 1]

    # a write one edge earlier or later does not lose it
    assert slip_readings(slots, write_edges={3}) == [0, 0, 0, 0, 1, 1, 2, 2]
    assert slip_readings(slots, write_edges={5}) == [0, 0, 0, 0, 1, 0, 1, 1]


def test_write_clears_only_its_own_counter():
    check = model.SlotCheck()
    slip_readings([5, 5, 5, 5, 6], check=check)
    check.counters.edge({"WINDOWS": 1}, write_address=model.COUNTERS["WINDOWS_DROPPED"])
    assert check.counters.read(SLOT_SLIPS) == 3 and check.counters.read(0x012) == 1
    check.counters.edge({"WINDOWS": 1, "SLOT_SLIPS": 1}, write_address=SLOT_SLIPS)
    assert check.counters.read(SLOT_SLIPS) == 0 and check.counters.read(0x012) == 2


def test_counters_count_at_their_own_edges():
    window = model.Window(500, 516)
    hit = make_hit(0, 0)
    result = model.Result([], [], [], [window], [model.Record(window, [0], 548, 552, 552, [])],
                          [model.Drop(340, hit, "fifo")], [model.Drop(507, hit, "duplicate")], [], [window], 0)
    assert result.counter_events() == [(340, "FIFO_DROPS"), (508, "DUPLICATE_HITS"), (518, "WINDOWS"),
                                       (518, "WINDOWS_DROPPED")]

    # a write to WINDOWS at e_c + 2 loses the accepted window and keeps the dropped one
    events = {}
    for edge, name in result.counter_events():
        events.setdefault(edge, {})[name] = events.get(edge, {}).get(name, 0) + 1
    counters = model.StatusCounters()
    for edge in sorted(events):
        counters.edge(events[edge], model.COUNTERS["WINDOWS"] if edge == 518 else None)
    assert [counters.read(address) for address in range(0x010, 0x014)] == [1, 1, 0, 1]


def test_count_after_the_last_edge_equals_the_slips():
    sequence = make_cases.Sequence(1414)
    for _ in range(50):
        slots = [sequence.integer(0, model.SLOTS - 1)]
        for _ in range(sequence.integer(0, 60)):
            step = 1 if sequence.integer(0, 3) else sequence.integer(0, model.SLOTS - 1)
            slots.append((slots[-1] + step) % model.SLOTS)
        next_slot = (slots[-1] + 1) % model.SLOTS
        assert slip_readings(slots + [next_slot])[-1] == model.slot_slips(slots)


# committed vectors

def test_committed_cases_are_current(tmp_path):
    make_cases.CASES = tmp_path
    for build in make_cases.BUILDERS.values():
        build().write()
    for name in make_cases.BUILDERS:
        for file_name in ("registers.hex", "stimulus.hex", "expected.hex"):
            assert filecmp.cmp(tmp_path / name / file_name, make_cases.ROOT / "tests" / "cases" / name / file_name,
                               shallow=False), f"{name}/{file_name}"


def test_committed_lane_write_sweeps_are_current(tmp_path):
    make_cases.write_sweeps(tmp_path)
    folder = make_cases.ROOT / "tests" / "cases" / make_cases.SWEEP_FOLDER
    for path in sorted(tmp_path.iterdir()):
        assert filecmp.cmp(path, folder / path.name, shallow=False), path.name
    assert sorted(path.name for path in folder.iterdir()) == sorted(path.name for path in tmp_path.iterdir())


@pytest.mark.parametrize("name", list(make_cases.BUILDERS))
def test_model_reads_back_each_case(name):
    folder = make_cases.ROOT / "tests" / "cases" / name
    result = model.run_case(folder)
    assert result.words == model.read_expected(folder / "expected.hex")
    assert list(result.counters()) == list(model.COUNTERS) and result.counters()["SLOT_SLIPS"] == 0
