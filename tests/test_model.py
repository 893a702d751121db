import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import bsa_model as model                               # noqa: E402
from bsa_model import Event                             # noqa: E402

P = 64
LEVELS = np.array([-24, -8, 8, 24])                     # quantize to -3, -1, 1, 3


# HELPERS

def silent(words):
    return np.zeros((words, model.WORD_SAMPLES, 4), dtype=np.int64)


def put_burst(rx, n0, blocks, seed, repetitions=4):
    """A noise-free preamble whose last sample is n0, then payload for the blocks and a word of tail."""
    rng = np.random.default_rng(seed)
    flat = rx.reshape(-1, 4)
    period = LEVELS[rng.integers(0, 4, size=(P, 4))]
    preamble = np.tile(period, (repetitions, 1))
    preamble[-P:] *= -1
    payload = LEVELS[rng.integers(0, 4, size=(blocks * 128 + 16, 4))]
    first = n0 + 1 - repetitions * P
    flat[first:n0 + 1] = preamble
    flat[n0 + 1:n0 + 1 + len(payload)] = payload
    return rx


def window(start, length=4, blocks=20):
    return Event(start - model.runin(P), model.WINDOW, 0, start, length, blocks)


def around(n0, blocks=20):
    return window(n0 // 16 - 1, 3, blocks)


def stall(start, end):
    return [Event(start, model.READY, mask=0xF, value=0), Event(end, model.READY, mask=0xF, value=1)]


def counts(result):
    return (result.counts.bursts, result.counts.noburst, result.counts.overflow)


# FIT

def test_fit_tie_rounds_away_from_zero():
    assert model.fit_frac(1000, 935, 937) == 1                 # 32 x 2 / 128 = 0.5
    assert model.fit_frac(1000, 937, 935) == -1
    assert model.fit_frac(1000, 933, 939) == 2                 # 1.5
    assert model.fit_frac(1000, 939, 933) == -2


def test_fit_delta_near_half_saturates_only_upwards():
    assert model.fit_frac(10000, 9003, 9997) == 31             # delta 0.497, 31.8 rounds to 32
    assert model.fit_frac(10000, 9997, 9003) == -32


def test_fit_half_sample_saturates_to_31():
    assert model.fit_frac(5000, 4000, 5000) == 31
    assert model.fit_frac(5000, 5000, 4000) == -32


def test_fit_zero_denominator():
    assert model.fit_frac(700, 700, 700) == 0


def test_fit_zero_denominator_on_a_slope():
    # a threshold raised during the search can leave the peak on a straight rise
    assert model.fit_frac(4096, 3840, 4352) == 0
    assert model.fit_frac(4096, 4352, 3840) == 0


# PEAK SEARCH

def test_clean_burst_peaks_on_its_last_sample():
    rx = put_burst(silent(80), 40 * 16 + 7, 1, seed=1)
    metric, valid = model.metric_of(rx)
    assert int(np.argmax(np.where(valid, metric, -1))) == 40 * 16 + 7


def test_peak_just_before_the_window_is_rejected():
    n0 = 40 * 16 - 1
    rx = put_burst(silent(100), n0, 2, seed=2)
    inside = model.simulate_port(rx, [window(40, 3, 2)])
    assert counts(inside) == (0, 1, 0) and not any(inside.lanes)
    shifted = model.simulate_port(rx, [window(39, 3, 2)])
    assert [burst.index for burst in shifted.bursts] == [31 - 16]


def test_peak_just_after_the_window_is_rejected():
    n0 = 43 * 16
    rx = put_burst(silent(100), n0, 2, seed=3)
    result = model.simulate_port(rx, [window(40, 3, 2)])
    assert counts(result) == (0, 1, 0) and not any(result.lanes)
    longer = model.simulate_port(rx, [window(40, 4, 2)])
    assert [burst.index for burst in longer.bursts] == [48]


def test_peak_search_holds_off_in_words():
    metric = np.zeros(20 * 16, dtype=np.int64)
    valid = np.ones_like(metric, dtype=bool)
    metric[5 * 16 + 3] = 9000
    metric[8 * 16] = 9500                                      # three words later, after the confirmation
    search = model.peak_search(metric, valid, 0, 5, 6, 1000, P)
    assert (search.found, search.index, search.end_word) == (True, 5 * 16 + 3, 7)
    metric[7 * 16 + 15] = 9001                                 # two words later still replaces it
    search = model.peak_search(metric, valid, 0, 5, 6, 1000, P)
    assert (search.index, search.peak, search.end_word) == (8 * 16, 9500, 10)


# RESTART

def test_stop_in_mid_preamble_leaves_no_stale_sum():
    rx = silent(200)
    stopped = 40 * 16 + 255                                    # preamble from word 40
    later = 120 * 16 + 5
    put_burst(rx, stopped, 1, seed=4)
    put_burst(rx, later, 2, seed=5)
    span_end = 50                                              # two words of C at full correlation
    result = model.simulate_port(rx, [window(span_end - 4 - 1, 4, 1), around(later, 2)])
    assert counts(result) == (1, 1, 0)
    metric, _ = model.metric_of(rx[100:])
    burst = result.bursts[0]
    assert burst.n0 == later
    assert burst.peak == metric[later - 100 * 16]


def test_reset_in_mid_preamble_drops_the_window():
    rx = silent(200)
    lost = 40 * 16 + 255
    later = 120 * 16 + 5
    put_burst(rx, lost, 1, seed=6)
    put_burst(rx, later, 2, seed=7)
    events = [around(lost, 1), Event(50, model.RESET_SMP, value=10), around(later, 2)]
    result = model.simulate_port(rx, events)
    assert counts(result) == (1, 0, 0)
    assert [burst.n0 for burst in result.bursts] == [later]


def test_period_48_is_rejected():
    with pytest.raises(ValueError):
        model.Detector(48)
    with pytest.raises(ValueError):
        model.simulate_port(silent(40), [], period=48)
    assert [model.runin(period) for period in model.PERIODS] == [9, 16, 23, 30]


# BUFFER FULL

def capacity(offset):
    n0 = 40 * 16 + 255 + offset
    rx = put_burst(silent(330), n0, 20, seed=8)
    events = [around(n0)] + stall(30, 250)
    return model.simulate_port(rx, events, strict=True), (n0 + 1) // 16


def test_capacity_with_payload_on_a_word_boundary():
    result, first_word = capacity(0)
    assert result.bursts[0].offset == 0
    assert [burst.delivered for burst in result.bursts] == [16]
    assert result.refused[0] == first_word + 128
    assert counts(result) == (1, 0, 1)


def test_capacity_with_payload_at_offset_15():
    result, first_word = capacity(15)
    assert result.bursts[0].offset == 15
    assert [burst.delivered for burst in result.bursts] == [15]
    assert result.refused[0] == first_word + 128
    assert result.lanes[2][-1][2] and len(result.lanes[2]) == 4 * 32


def test_stall_across_two_bursts_drops_the_second():
    first = 40 * 16 + 255 + 4
    second = first + (160 + 2 + 32 + 16) * 16
    rx = silent(700)
    put_burst(rx, first, 20, seed=9)
    put_burst(rx, second, 10, seed=10)
    events = [around(first, 20), around(second, 10)] + stall(30, 480)
    result = model.simulate_port(rx, events, strict=True)
    assert [burst.delivered for burst in result.bursts] == [15, 0]
    assert counts(result) == (2, 0, 2)
    assert sum(len(lane) for lane in result.lanes) == 15 * 32


@pytest.mark.parametrize("lead, delivered", [(116, 1), (124, 0)])
def test_burst_refused_before_its_detection(lead, delivered):
    first = 40 * 16 + 255
    first_word = (first + 1) // 16
    second = (first_word + lead) * 16 - 1
    rx = silent(420)
    put_burst(rx, first, 8, seed=11)
    put_burst(rx, second, 6, seed=12)
    events = [around(first, 8), around(second, 6)] + stall(30, 400)
    result = model.simulate_port(rx, events)
    assert result.refused[0] == first_word + 128 < result.bursts[1].report
    assert [burst.delivered for burst in result.bursts] == [8, delivered]
    assert counts(result) == (2, 0, 1)


def test_queue_holds_two_behind_the_burst_in_delivery():
    rx = silent(400)
    n0s = [40 * 16 + 255 + 42 * 16 * number for number in range(4)]
    for number, n0 in enumerate(n0s):
        put_burst(rx, n0, 2, seed=20 + number)
    events = [around(n0, 2) for n0 in n0s] + stall(30, 300)
    result = model.simulate_port(rx, events)
    assert [burst.n0 for burst in result.bursts] == n0s[:3]
    assert [burst.delivered for burst in result.bursts] == [2, 2, 2]
    assert counts(result) == (3, 0, 1)


def test_enable_cleared_in_mid_burst_cuts_it():
    n0 = 40 * 16 + 255 + 6
    first_word = (n0 + 1) // 16
    rx = put_burst(silent(300), n0, 20, seed=13)
    off = first_word + 9 * 8 + 4
    events = [around(n0), Event(off, model.ENABLE, value=0), Event(off + 20, model.ENABLE, value=1)]
    result = model.simulate_port(rx, events)
    assert [burst.delivered for burst in result.bursts] == [9]
    assert counts(result) == (1, 0, 1)


# LANES

def test_blocks_are_dealt_round_robin_across_bursts():
    first = 40 * 16 + 255 + 3
    second = first + (5 * 8 + 2 + 32 + 16) * 16
    rx = silent(260)
    put_burst(rx, first, 5, seed=14)
    put_burst(rx, second, 2, seed=15)
    result = model.simulate_port(rx, [around(first, 5), around(second, 2)])
    assert [len(lane) // 32 for lane in result.lanes] == [2, 2, 2, 1]
    second_first = result.lanes[1][32]
    assert second_first[0] and second_first[1] and not second_first[2]
    flat = rx.reshape(-1, 4)
    sample = model.pack_samples(flat[second + 1])
    assert second_first[4] & 0xFFFFFF == sample


# TOP GRANTS

def top_run(events, enable=True):
    rx = [silent(600) for _ in range(model.PORTS)]
    setups = [model.PortSetup(enable=enable) for _ in range(model.PORTS)]
    return model.simulate_top(rx, [Event(0, model.TSYNC)] + events, setups)


def grant_at(port, cycle, lead, length=4, blocks=2, sync=0):
    return Event(cycle, model.GRANT, port, (cycle + lead - sync - 1) % model.TIMEBASE_WRAP, length, blocks)


def test_grant_lead_limits():
    events = [grant_at(0, 10, 31), grant_at(1, 11, 32), grant_at(2, 12, 32767), grant_at(3, 13, 32768),
              grant_at(4, 14, 65535), grant_at(5, 15, 40, length=0), grant_at(6, 16, 40, blocks=0)]
    result = top_run(events)
    assert [len(late) for late in result.late] == [1, 0, 0, 1, 1, 1, 1, 0]
    assert [(window.start, window.length) for window in result.windows[1]] == [(43, 4)]


def test_grant_to_a_disabled_port_is_late():
    result = top_run([grant_at(2, 10, 100)], enable=False)
    assert [len(late) for late in result.late] == [0, 0, 1, 0, 0, 0, 0, 0]


def test_head_whose_run_in_has_passed_is_late():
    events = [grant_at(0, 10, 100, length=50), grant_at(0, 11, 100 + 50 + 10), grant_at(0, 12, 100 + 50 + 20)]
    result = top_run(events)
    assert [window.start for window in result.windows[0]] == [110, 182]
    assert result.late[0] == [(160, "run-in")]


def test_tsync_does_not_move_a_queued_window():
    events = [grant_at(0, 10, 300), Event(100, model.TSYNC), grant_at(1, 150, 100, sync=100)]
    result = top_run(events)
    assert [window.start for window in result.windows[0]] == [310]
    assert [window.start for window in result.windows[1]] == [250]


def test_full_queue_holds_every_grant():
    events = [grant_at(0, 10 + number, 200 + 40 * number) for number in range(4)]
    events.append(grant_at(1, 14, 400))
    result = top_run(events)
    taken = dict((grant.port, cycle) for cycle, grant in result.taken if grant.port == 1)
    assert taken[1] == 210 - model.runin(P) + 1
    assert [window.start for window in result.windows[1]] == [414]
