#!/usr/bin/env python3
import argparse
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bsa_model as model                               # noqa: E402
from bsa_model import Event                             # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

PERIOD = 32
REPETITIONS = 4
SAMPLES_PER_SYMBOL = 16.0 / 12.5
PERIOD_SYMBOLS = 25                                     # 32 samples
BLOCK_SYMBOLS = 100                                     # 128 samples
SAMPLE_RATE = 16e9
ROLLOFF = 0.25
PULSE_SPAN = 10                                         # symbols either side
AMPLITUDE = 24.0
NOISE = 2.5
TAIL_SYMBOLS = 20
GUARD_WORDS = 32
SHORT_GUARD_WORDS = 16                                  # keeps three held bursts under the model's level limit
RUNIN = model.runin(PERIOD)
MID_PREAMBLE_WORDS = REPETITIONS * PERIOD // 16 * 5 // 8   # 5/8 of the way into the preamble


# SIGNAL

def pulse(time):
    shaped = np.sinc(time) * np.cos(np.pi * ROLLOFF * time)
    denominator = 1.0 - (2.0 * ROLLOFF * time) ** 2
    edge = np.abs(denominator) < 1e-9
    limit = np.pi / 4 * np.sinc(1.0 / (2.0 * ROLLOFF))
    return np.where(edge, limit, shaped / np.where(edge, 1.0, denominator))


def qpsk(rng, count):
    bits = rng.integers(0, 2, size=(count, 2, 2))
    return ((1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])) / np.sqrt(2)


@dataclass
class Burst:
    start: int                  # first preamble sample, before the delay
    blocks: int
    seed: int
    delay: float = 0.3          # samples
    cfo: float = 150e6          # Hz
    amplitude: float = AMPLITUDE
    repetitions: int = REPETITIONS
    tail: int = TAIL_SYMBOLS

    @property
    def nominal_n0(self):
        return self.start + self.repetitions * PERIOD - 1

    @property
    def end(self):
        """First sample after the burst's payload and tail."""
        symbols = self.repetitions * PERIOD_SYMBOLS + self.blocks * BLOCK_SYMBOLS + self.tail
        return self.start + int(np.ceil(symbols * SAMPLES_PER_SYMBOL))

    def symbols(self):
        rng = np.random.default_rng(self.seed)
        sequence = qpsk(rng, PERIOD_SYMBOLS)
        preamble = np.tile(sequence, (self.repetitions, 1))
        preamble[-PERIOD_SYMBOLS:] *= -1
        phase = rng.uniform(0, 2 * np.pi, size=2)
        payload = qpsk(rng, self.blocks * BLOCK_SYMBOLS + self.tail)
        return np.concatenate([preamble, payload]), phase

    def waveform(self):
        """Samples of both polarizations from the first sample the pulse reaches."""
        symbols, phase = self.symbols()
        first = self.start - int(PULSE_SPAN * SAMPLES_PER_SYMBOL) - 1
        last = self.end + int(PULSE_SPAN * SAMPLES_PER_SYMBOL) + 1
        samples = np.arange(first, last)
        position = (samples - self.start - self.delay) / SAMPLES_PER_SYMBOL
        nearest = np.floor(position).astype(int)
        taps = nearest[:, None] + np.arange(-PULSE_SPAN, PULSE_SPAN + 1)[None, :]
        inside = (taps >= 0) & (taps < len(symbols))
        weights = np.where(inside, pulse(position[:, None] - taps), 0.0)
        picked = symbols[np.clip(taps, 0, len(symbols) - 1)]
        signal = np.einsum("nk,nkp->np", weights, picked)
        rotation = np.exp(1j * (2 * np.pi * self.cfo * samples / SAMPLE_RATE))
        return first, self.amplitude * signal * rotation[:, None] * np.exp(1j * phase)[None, :]


class Stream:
    """One port's rx words: noise everywhere and bursts added on top."""

    def __init__(self, words, seed, noise=NOISE):
        self.words = words
        self.seed = seed
        self.noise = noise
        self.bursts = []

    def add(self, burst):
        self.bursts.append(burst)
        return burst

    def samples(self):
        rng = np.random.default_rng(self.seed)
        count = self.words * model.WORD_SAMPLES
        draws = rng.standard_normal((count, 4))
        signal = self.noise * (draws[:, 0::2] + 1j * draws[:, 1::2])
        for burst in self.bursts:
            first, wave = burst.waveform()
            low, high = max(first, 0), min(first + len(wave), count)
            if low < high:
                signal[low:high] += wave[low - first:high - first]
        return signal

    def quantized(self):
        signal = self.samples()
        parts = np.stack([signal[:, 0].real, signal[:, 0].imag, signal[:, 1].real, signal[:, 1].imag], axis=1)
        quantized = np.clip(np.round(parts), -32, 31).astype(np.int64)
        return quantized.reshape(self.words, model.WORD_SAMPLES, 4)


# PLACEMENT

def peaks(rx, bursts, period=PERIOD):
    """The peak of M near each burst's nominal n0, as a window around it would find it."""
    metric, valid = model.metric_of(rx, period)
    metric = np.where(valid, metric, np.iinfo(np.int64).min)
    found = []
    for burst in bursts:
        low = burst.nominal_n0 - period // 2
        found.append(low + int(np.argmax(metric[low:low + period + 1])))
    return found


def settle(stream, targets, tries=12):
    """Shift bursts until each n0 gives its target offset o, return the rx words and n0s.

    A burst whose delay sits close to half a sample can flip between two peaks as it moves, so
    its delay is changed after a few moves.
    """
    moves = [0] * len(stream.bursts)
    for _ in range(tries):
        rx = stream.quantized()
        found = peaks(rx, stream.bursts)
        moved = False
        for number, (burst, n0, target) in enumerate(zip(stream.bursts, found, targets)):
            if target is None:
                continue
            error = (n0 + 1 - target) % model.WORD_SAMPLES
            if error:
                burst.start -= error if error < 8 else error - model.WORD_SAMPLES
                moves[number] += 1
                if moves[number] % 3 == 0:
                    burst.delay = round((burst.delay + 0.3) % 1.0, 3)
                moved = True
        if not moved:
            return rx, found
    raise RuntimeError("burst offsets do not settle")


def chain(stream, first_start, plans, guard=GUARD_WORDS, seed=0):
    """Place bursts back to back. Each plan is a dict of Burst fields plus 'o' and 'gap'."""
    start = first_start
    targets = []
    for number, plan in enumerate(plans):
        plan = dict(plan)
        target = plan.pop("o", None)
        gap = plan.pop("gap", guard)
        plan.setdefault("seed", seed + number)
        if target is not None:
            nominal = start + REPETITIONS * PERIOD - 1
            start += (target - nominal - 1) % model.WORD_SAMPLES
        burst = stream.add(Burst(start=start, **plan))
        targets.append(target)
        start = burst.end + gap * model.WORD_SAMPLES + 8
    return targets


def window_around(n0, before=2, length=5):
    return n0 // model.WORD_SAMPLES - before, length


# CASE FILES

def hex_rx(words):
    packed = model.pack_samples(words)[:, ::-1]
    return "".join("".join(f"{value:06x}" for value in row) + "\n" for row in packed)


def event_word(event):
    kind = event.kind
    if kind == model.GRANT:
        args = event.port << 80 | event.start << 64 | event.length << 52 | event.blocks << 40
    elif kind == model.WINDOW:
        args = event.start << 64 | event.length << 52 | event.blocks << 40
    elif kind == model.ENABLE:
        args = event.port << 80 | event.value
    elif kind == model.READY:
        args = event.port << 80 | event.mask << 76 | event.value << 75
    elif kind == model.RANDOM_READY:
        args = event.port << 80 | event.mask << 76 | event.seed << 16 | event.probability
    elif kind in (model.RESET_SMP, model.RESET_CFG):
        args = event.value
    elif kind == model.THRESHOLD:
        args = event.port << 80 | event.value
    else:
        args = 0
    return event.cycle << 104 | kind << 96 | args


def detection_word(burst):
    return (burst.port << 124 | (burst.n0 // model.WORD_SAMPLES) << 100 | burst.first_word << 76
            | (burst.index & 0xFFFF) << 60 | (burst.frac & 0x3F) << 54 | (burst.peak & 0xFFFFF) << 34
            | burst.delivered << 22 | int(burst.cut) << 21)


def beat_word(beat):
    sob, first, last, frac, data = beat
    return int(sob) << 104 | int(first) << 103 | int(last) << 102 | (frac & 0x3F) << 96 | data


def write_lines(path, values, digits, sentinel=False):
    lines = [f"{value:0{digits}x}" for value in values]
    if sentinel:
        lines.append("f" * digits)
    path.write_text("".join(line + "\n" for line in lines))


@dataclass
class Case:
    name: str
    rx: list                    # word arrays, one per port: 1 for a port case, 8 for a top case
    events: list
    length: int
    setups: list
    expect: dict = None         # port: (BURSTS, NOBURST, OVERFLOW, LATE, blocks delivered per burst)
    check: object = None        # further test of the results
    strict: bool = True         # the model must predict every decision with its margins
    deliver: object = None      # blocks per burst by the buffer-full rule, where the model cannot time them

    @property
    def top(self):
        return len(self.rx) == model.PORTS


def run(case):
    events = sorted(case.events)
    if case.top:
        if not case.strict:
            # The strict run leaves out the stalls, so it still judges the grants and the detection.
            steady = [event for event in events if event.kind != model.READY]
            model.simulate_top(case.rx, steady, case.setups, PERIOD, case.length, strict=True)
        return model.simulate_top(case.rx, events, case.setups, PERIOD, case.length, strict=case.strict).ports
    result = model.simulate_port(case.rx[0], events, case.setups[0], PERIOD, case.length, 0, strict=case.strict)
    if case.deliver:
        by_rule(case.rx[0], result, case.deliver(result.bursts))
    return [result]


def verify(case, ports):
    """Stop when a case misses the outcome it was built for."""
    for port, (bursts, noburst, overflow, late, delivered) in (case.expect or {}).items():
        counts = ports[port].counts
        got = (counts.bursts, counts.noburst, counts.overflow, counts.late,
               [burst.delivered for burst in ports[port].bursts])
        if got != (bursts, noburst, overflow, late, delivered):
            raise AssertionError(f"{case.name} port {port}: {got}")
    for port, result in enumerate(ports):
        if port not in (case.expect or {}) and (result.bursts or result.outcomes):
            raise AssertionError(f"{case.name} port {port} has traffic it was not built for")
    if case.check:
        case.check(ports)


def window(start, length, blocks):
    return Event(start - RUNIN, model.WINDOW, 0, start, length, blocks)


def grant(port, start, length, blocks, lead, sync=0):
    """A grant issued lead cycles ahead of the window at case cycle start, after a TSYNC at sync."""
    return Event(start - lead, model.GRANT, port, (start - sync - 1) % model.TIMEBASE_WRAP, length, blocks)


def write(case, ports, root=CASES):
    folder = root / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for port, words in enumerate(case.rx):
        (folder / f"rx{port}.hex").write_text(hex_rx(words[:case.length]))
    write_lines(folder / "config.hex",
                [setup.repetitions << 60 | int(setup.enable) << 56 | setup.threshold for setup in case.setups], 16)
    ordered = sorted(case.events, key=lambda event: (event.cycle, event.kind, event.port))
    ordered.append(Event(case.length, model.END))
    write_lines(folder / "events.hex", [event_word(event) for event in ordered], 32)
    bursts = sorted((burst for result in ports for burst in result.bursts), key=lambda burst: (burst.n0, burst.port))
    write_lines(folder / "expect_det.hex", [detection_word(burst) for burst in bursts], 32, sentinel=True)
    for port, result in enumerate(ports):
        for lane in range(model.LANES):
            write_lines(folder / f"expect_lane{port}_{lane}.hex", [beat_word(beat) for beat in result.lanes[lane]],
                        28, sentinel=True)
    write_lines(folder / "expect_counts.hex", [result.counts.word() for result in ports], 16)


def summary(case, ports):
    lines = []
    for port, result in enumerate(ports):
        if not result.outcomes and not result.bursts:
            continue
        counts = result.counts
        bursts = " ".join(f"n0={burst.n0}/o={burst.offset}/f={burst.frac:+d}/{burst.delivered}of{burst.granted}"
                          f"/L{burst.lane_first}" for burst in result.bursts)
        lines.append(f"  port {port}: B={counts.bursts} N={counts.noburst} O={counts.overflow} L={counts.late}"
                     f" level={result.level_max} {bursts}")
    return f"{case.name}: {case.length} cycles\n" + "\n".join(lines)


def lanes_and_offsets(ports, lanes, offsets):
    bursts = [burst for result in ports for burst in result.bursts]
    if len({burst.lane_first for burst in bursts}) < lanes or len({burst.offset for burst in bursts}) < offsets:
        raise AssertionError("lanes or offsets not covered")
    if max(burst.granted for burst in bursts) < 130:
        raise AssertionError("no long burst")


def indices(wanted, port=0):
    def check(ports):
        got = [burst.index for burst in ports[port].bursts]
        if got != wanted:
            raise AssertionError(f"indices {got}")
    return check


def first_lane(port, number, lane):
    def check(ports):
        got = ports[port].bursts[number].lane_first
        if got != lane:
            raise AssertionError(f"port {port} burst {number} starts on lane {got}")
    return check


def fit_frac_of(kind):
    return {"half": 31, "near+": 31, "near-": -32}.get(kind)


def fracs(wanted, port=0):
    def check(ports):
        got = [burst.frac for burst in ports[port].bursts]
        if any(want is not None and want != value for want, value in zip(wanted, got)):
            raise AssertionError(f"fracs {got}")
    return check


# PORT CASES

def style(number):
    """Delay and carrier offset that differ from burst to burst."""
    return {"delay": round((0.13 + 0.37 * number) % 1.0, 3), "cfo": round(((0.29 * number) % 1.0 - 0.5) * 8e8, -6)}


def plans(blocks, offsets, **extra):
    return [dict(blocks=count, o=offset, **style(number), **extra)
            for number, (count, offset) in enumerate(zip(blocks, offsets))]


def words_after(burst, gap):
    return burst.end // model.WORD_SAMPLES + 1 + gap


def port_smoke():
    stream = Stream(330, seed=11)
    targets = chain(stream, 60 * 16, [dict(blocks=20, o=5, delay=0.3, cfo=1.5e8)])
    rx, found = settle(stream, targets)
    start, length = window_around(found[0])
    return Case("port_smoke", [rx], [window(start, length, 20)], 330, [model.PortSetup()],
                {0: (1, 0, 0, 0, [20])})


def port_workload():
    blocks = [20, 132, 13, 33, 9, 22, 40]
    stream = Stream(2640, seed=12)
    targets = chain(stream, 40 * 16, plans(blocks, [0, 7, 15, 3, 11, 1, 9]), seed=200)
    rx, found = settle(stream, targets)
    events = [window(*window_around(n0), count) for n0, count in zip(found, blocks)]
    return Case("port_workload", [rx], events, 2640, [model.PortSetup()], {0: (7, 0, 0, 0, blocks)},
                lambda ports: lanes_and_offsets(ports, 4, 7))


def port_backpressure():
    blocks = [10, 6, 12, 8, 10, 4, 12, 7]
    stream = Stream(1500, seed=13)
    targets = chain(stream, 40 * 16, plans(blocks, [2, 9, 14, 5, 0, 12, 7, 3]), guard=48, seed=300)
    rx, found = settle(stream, targets)
    events = [window(*window_around(n0), count) for n0, count in zip(found, blocks)]
    events.append(Event(0, model.RANDOM_READY, 0, mask=0xF, probability=55706, seed=0x5A17))
    return Case("port_backpressure", [rx], events, 1500, [model.PortSetup()], {0: (8, 0, 0, 0, blocks)})


def capacity(name, offset):
    stream = Stream(420, seed=14 + offset)
    targets = chain(stream, 40 * 16, [dict(blocks=20, o=offset, delay=0.61, cfo=-1.2e8, seed=400 + offset)])
    rx, found = settle(stream, targets)
    burst = stream.bursts[0]
    release = words_after(burst, 60)
    events = [window(*window_around(found[0]), 20),
              Event(burst.start // model.WORD_SAMPLES - 10, model.READY, 0, mask=0xF, value=0),
              Event(release, model.READY, 0, mask=0xF, value=1)]
    return Case(name, [rx], events, release + 20, [model.PortSetup()], {0: (1, 0, 1, 0, [15 if offset else 16])})


def port_capacity_o0():
    return capacity("port_capacity_o0", 0)


def port_capacity_o15():
    return capacity("port_capacity_o15", 15)


def port_stall_two():
    stream = Stream(900, seed=16)
    targets = chain(stream, 40 * 16, plans([20, 10], [4, 12]), seed=500)
    second = stream.bursts[1]
    targets += chain(stream, words_after(second, 300) * 16, plans([8], [9]), seed=510)
    rx, found = settle(stream, targets)
    events = [window(*window_around(n0), burst.blocks) for n0, burst in zip(found, stream.bursts)]
    events.append(Event(stream.bursts[0].start // model.WORD_SAMPLES - 10, model.READY, 0, mask=0xF, value=0))
    events.append(Event(words_after(second, 60), model.READY, 0, mask=0xF, value=1))
    return Case("port_stall_two", [rx], events, 900, [model.PortSetup()], {0: (3, 0, 2, 0, [15, 0, 8])})


def port_enable_cut():
    stream = Stream(560, seed=17)
    targets = chain(stream, 40 * 16, plans([20, 10], [6, 2]), seed=600)
    rx, found = settle(stream, targets)
    first_word = (found[0] + 1) // model.WORD_SAMPLES
    off = first_word + 9 * model.BLOCK_WORDS + 4
    events = [window(*window_around(n0), burst.blocks) for n0, burst in zip(found, stream.bursts)]
    events += [Event(off, model.ENABLE, 0, value=0), Event(off + 24, model.ENABLE, 0, value=1)]
    return Case("port_enable_cut", [rx], events, 560, [model.PortSetup()], {0: (2, 0, 1, 0, [9, 10])})


def port_window_edges():
    stream = Stream(640, seed=18)
    targets = chain(stream, 40 * 16, plans([6, 6, 6, 6], [1, 0, 0, 1]), guard=40, seed=700)
    rx, found = settle(stream, targets)
    first, last, before, after = found
    events = [window(first // 16, 3, 6),                       # n0 on the first sample of the window
              window(last // 16 - 1, 2, 6),                    # n0 on the last sample
              window((before + 1) // 16, 4, 6),                # n0 one sample before the window
              window(after // 16 - 3, 3, 6)]                   # n0 one sample after it
    check = indices([0, 31])
    return Case("port_window_edges", [rx], events, 640, [model.PortSetup()], {0: (2, 2, 0, 0, [6, 6])}, check)


def port_no_preamble():
    stream = Stream(700, seed=19)
    targets = chain(stream, 200 * 16, plans([8, 8], [10, 4]), seed=800)
    rx, found = settle(stream, targets)
    metric, _ = model.metric_of(rx, PERIOD)
    events = [window(40, 6, 5), window(80, 40, 5)]
    default = model.PortSetup().threshold
    for n0, burst, margin in zip(found, stream.bursts, (0, -1)):
        start, length = window_around(n0)
        events += [window(start, length, burst.blocks),
                   Event(start - RUNIN - 50, model.THRESHOLD, 0, value=int(metric[n0]) + margin),
                   Event(start + length + 50, model.THRESHOLD, 0, value=default)]
    events.append(window(words_after(stream.bursts[1], 40), 8, 5))
    return Case("port_no_preamble", [rx], events, 700, [model.PortSetup()], {0: (1, 4, 0, 0, [8])})


def port_restart():
    stream = Stream(900, seed=20)
    lost = stream.add(Burst(start=40 * 16 + 3, blocks=4, seed=900, delay=0.42, cfo=2.1e8))
    targets = [None]
    after = words_after(lost, GUARD_WORDS)
    targets += chain(stream, after * 16, plans([6], [13]), seed=910)
    stopped_start = words_after(stream.bursts[1], GUARD_WORDS)
    stopped = stream.add(Burst(start=stopped_start * 16, blocks=4, seed=920, delay=0.77, cfo=-3.3e8))
    targets.append(None)
    targets += chain(stream, words_after(stopped, GUARD_WORDS) * 16, plans([6], [6]), seed=930)
    rx, found = settle(stream, targets)

    # reset in mid-preamble, then a window that arms in the first cycle after it
    lost_window = window(*window_around(found[0]), 4)
    reset_at = lost.start // 16 + MID_PREAMBLE_WORDS
    start = found[1] // 16 - 3
    events = [lost_window, Event(reset_at, model.RESET_SMP, value=start - RUNIN - reset_at),
              window(start, 7, 6)]

    # a window whose search stops in mid-preamble, then the next burst
    stop_word = stopped.start // 16 + MID_PREAMBLE_WORDS
    events.append(window(stop_word - 1 - 6, 6, 4))
    events.append(window(*window_around(found[3]), 6))
    return Case("port_restart", [rx], events, 900, [model.PortSetup()], {0: (2, 1, 0, 0, [6, 6])})


FIT_WORDS = 110
FIT_BURST_WORD = 12


def fit_burst(trial, blocks):
    rng = np.random.default_rng(trial)
    return Burst(start=FIT_BURST_WORD * 16 + int(rng.integers(0, 16)), blocks=blocks, seed=20000 + trial,
                 delay=float(rng.uniform(0, 1)), cfo=float(rng.uniform(-5e8, 5e8)))


def fit_kind(peak, before, after):
    denominator = 2 * peak - before - after
    if denominator <= 0:
        return None
    scaled = 64 * abs(after - before)
    if scaled % denominator == 0 and scaled // denominator % 2 == 1:
        return "tie"
    if after == peak and after > before:
        return "half"
    delta = abs(after - before) / (2 * denominator)
    if 0.496 <= delta <= 0.498:
        return "near+" if after > before else "near-"
    return None


def find_fits(wanted, blocks=4):
    found = {}
    for trial in range(100000):
        stream = Stream(40, seed=30000 + trial)
        burst = stream.add(fit_burst(trial, blocks))
        metric, valid = model.metric_of(stream.quantized(), PERIOD)
        low = burst.nominal_n0 - PERIOD // 2
        n0 = low + int(np.argmax(np.where(valid, metric, np.iinfo(np.int64).min)[low:low + PERIOD + 1]))
        kind = fit_kind(int(metric[n0]), int(metric[n0 - 1]), int(metric[n0 + 1]))
        if kind in wanted and kind not in found:
            found[kind] = trial
            if len(found) == len(wanted):
                return [found[kind] for kind in wanted]
    raise RuntimeError("fit search failed")


def port_fit():
    wanted = ["tie", "half", "near+", "near-"]
    chunks, events = [], []
    for number, trial in enumerate(find_fits(wanted) + [None]):
        stream = Stream(FIT_WORDS, seed=30000 + trial if trial is not None else 39999)
        burst = stream.add(fit_burst(trial, 4) if trial is not None else Burst(FIT_BURST_WORD * 16 + 9, 4, 20999))
        words = stream.quantized()
        n0 = peaks(words, stream.bursts)[0] + number * FIT_WORDS * model.WORD_SAMPLES
        chunks.append(words)
        events.append(window(*window_around(n0), burst.blocks))
    rx = np.concatenate(chunks)
    metric, _ = model.metric_of(rx, PERIOD)
    fixed = fracs([fit_frac_of(kind) for kind in wanted])

    def check(ports):
        fixed(ports)
        tie = ports[0].bursts[0].n0
        if fit_kind(*(int(metric[n]) for n in (tie, tie - 1, tie + 1))) != "tie":
            raise AssertionError("no rounding tie")
    return Case("port_fit", [rx], events, len(rx), [model.PortSetup()], {0: (5, 0, 0, 0, [4] * 5)}, check)


def port_queue_skew():
    blocks = [17, 1, 1, 0, 2]
    stream = Stream(400, seed=21)
    layout = plans(blocks, [3, 8, 0, 11, 6])
    for plan in layout[1:4]:
        plan["gap"] = SHORT_GUARD_WORDS
    targets = chain(stream, 40 * 16, layout, seed=1000)
    rx, found = settle(stream, targets)
    events = [window(*window_around(n0), burst.blocks) for n0, burst in zip(found, stream.bursts)]

    # Lane 1 holds block 17 until block 18 of the next burst is in lane 2, so the older burst drains
    # after a newer block is dealt. Lane 2 then holds block 18 while a burst of no blocks and the
    # fifth burst arrive, and the fifth must find room beside the two still held.
    held, newer = ((n0 + 1) // model.WORD_SAMPLES for n0 in found[1:3])
    dealt = found[2] // model.WORD_SAMPLES + model.REPORT_DELAY
    decision = found[4] // model.WORD_SAMPLES + model.REPORT_DELAY
    events += [Event(held - 10, model.READY, 0, mask=0x2, value=0),
               Event(dealt - 10, model.READY, 0, mask=0x2, value=1),
               Event(newer - 10, model.READY, 0, mask=0x4, value=0),
               Event(decision - 25, model.READY, 0, mask=0x4, value=1)]
    length = words_after(stream.bursts[-1], 40)
    return Case("port_queue_skew", [rx], events, length, [model.PortSetup()], {0: (5, 0, 0, 0, blocks)})


# BUFFER-FULL RULE
# Where a case turns on the cycle in which a lane takes a block's last beat, the model's timing of the lanes is not
# good enough, so the blocks of each burst are worked out here from the rule: word t is refused when it is
# RING_WORDS or more past F(t), and a burst ends before its first block with a raw word refused.

def refused(first, last, oldest):
    """Words first to last that the ring refuses, where oldest(t) is F in cycle t."""
    return {t for t in range(first, last + 1) if t - oldest(t) >= model.RING_WORDS}


def complete_blocks(burst, missing):
    for block in range(burst.granted):
        low, high = burst.raw_words(block)
        if missing & set(range(low, high + 1)):
            return block
    return burst.granted


def by_rule(rx, result, delivered):
    """Deal the given blocks of each burst in stream order, in place of the model's delivery."""
    if any(kind == "queue full" for _, kind, _ in result.outcomes):
        raise AssertionError("a burst was dropped by a full queue")
    stream = []
    for burst, blocks in zip(result.bursts, delivered):
        burst.delivered = blocks
        burst.lane_first = len(stream) % model.LANES if blocks else None
        for block in range(blocks):
            stream.append((burst, block, len(stream) % model.LANES))
    result.lanes = [[] for _ in range(model.LANES)]
    model._lanes_from_stream(rx, stream, result)
    result.counts.overflow = sum(1 for burst in result.bursts if burst.cut)


def place(stream, wanted, tries=12):
    """Move each burst until its n0 is the wanted sample, return the rx words and the n0s."""
    moves = [0] * len(stream.bursts)
    for _ in range(tries):
        rx = stream.quantized()
        found = peaks(rx, stream.bursts)
        if found == wanted:
            return rx, found
        for number, (burst, n0, target) in enumerate(zip(stream.bursts, found, wanted)):
            if n0 != target:
                burst.start += target - n0
                moves[number] += 1
                if moves[number] % 3 == 0:
                    burst.delay = round((burst.delay + 0.3) % 1.0, 3)
    raise RuntimeError("bursts do not settle on their n0")


# DIRECTED PORT CASES

def port_last_beat(take):
    """Lanes 1 to 3 are held, and lane 0 takes the last beat of block 0 in cycle a0 + take, which the bench drives.

    F is a0 up to that cycle and a0 + 8 after it, so word a0 + 128 is written when take is 127 and refused when it is
    128, and the burst, at o = 5, delivers 16 or 15 blocks.
    """
    stream = Stream(300, seed=22)
    targets = chain(stream, 40 * 16, [dict(blocks=20, o=5, delay=0.47, cfo=0.9e8, seed=1100)])
    rx, found = settle(stream, targets)
    start = found[0] // 16 - 2                          # index 36
    a0 = (found[0] + 1) // 16
    length = a0 + 200
    events = [window(start, 4, 20),
              Event(stream.bursts[0].start // 16 - 10, model.READY, 0, mask=0xE, value=0),
              Event(a0 + take + 1, model.READY, 0, mask=0x1, value=0)]

    def deliver(bursts):
        missing = refused(a0, length - 1, lambda t: a0 if t <= a0 + take else a0 + model.BLOCK_WORDS)
        return [complete_blocks(bursts[0], missing)]
    blocks = 16 if take < model.RING_WORDS else 15
    return Case(f"port_last_beat_{take}", [rx], events, length, [model.PortSetup()], {0: (1, 0, 1, 0, [blocks])},
                strict=False, deliver=deliver)


def port_last_beat_127():
    return port_last_beat(127)


def port_last_beat_128():
    return port_last_beat(128)


def port_hold(name, release, third, wrap, seed):
    """Lane 1 holds block 1 of burst A until cycle a0 + release, so the ring refuses from a0 + 136. Burst B, whose
    window starts at a0 + 114, is cut after two blocks and waits on lane 1 behind A. Burst C's window starts at
    a0 + third.

    The bench checks that A's block 1 has been taken before C's first word, and B's block 0 too when A's has been
    held more than 256 words (wrap). The rule is applied with those takes as late as the bench allows: F stays on A's
    block 1 up to C's first word, and from there it is B's block 0, or C's own first word when wrap is set.
    """
    a0 = 42
    n0s = [16 * a0 + 4, 16 * (a0 + 116) + 4, 16 * (a0 + third + 2) + 4]
    stream = Stream(a0 + third + 90, seed=seed)
    for number, (n0, blocks) in enumerate(zip(n0s, [5, 4, 3])):
        stream.add(Burst(start=n0 + 1 - REPETITIONS * PERIOD, blocks=blocks, seed=1200 + 10 * seed + number,
                         **style(number)))
    rx, found = place(stream, n0s)
    first_c = a0 + third + 2
    events = [window(a0 - 2, 4, 5), window(a0 + 114, 4, 10), window(a0 + third, 4, 3),
              Event(a0 - 20, model.READY, 0, mask=0x2, value=0),
              Event(a0 + release, model.READY, 0, mask=0x2, value=1)]

    def deliver(bursts):
        behind = first_c if wrap else a0 + 116
        missing = refused(a0, stream.words - 1, lambda t: a0 + model.BLOCK_WORDS if t < first_c else behind)
        return [complete_blocks(burst, missing) for burst in bursts]
    return Case(name, [rx], events, stream.words, [model.PortSetup()], {0: (3, 0, 1, 0, [5, 2, 3])},
                strict=False, deliver=deliver)


def port_hold_release():
    return port_hold("port_hold_release", 171, 213, False, 24)


def port_hold_wrap():
    return port_hold("port_hold_wrap", 380, 500, True, 25)


# Every window holds the same preamble, q = +-2 on the first 24 samples of the period and 0 on the last 8, so M rises
# in equal steps over most of the inverted period. A window of one word lies on its first word, whose last sample is
# the peak with D = 0 when that word is searched with the threshold at FLAT_LOW and the next one at FLAT_HIGH. The
# interface leaves open which word first sees a new threshold, so window k raises it k cycles after its word, and
# exactly one window finds a burst whichever it is.
FLAT_SEGMENT = 40
FLAT_PREAMBLE = 14
FLAT_WINDOWS = 16
FLAT_LOW = 0x100
FLAT_HIGH = 0xFFFFF


def port_fit_flat():
    rng = np.random.default_rng(23)
    period = np.where(rng.integers(0, 2, size=(PERIOD, 4)) == 1, 16, -16)
    period[24:] = 0
    preamble = np.tile(period, (REPETITIONS, 1))
    preamble[-PERIOD:] *= -1
    segment = np.zeros((FLAT_SEGMENT * 16, 4), dtype=np.int64)
    first = FLAT_PREAMBLE * 16
    segment[first:first + len(preamble)] = preamble
    segment[first + len(preamble):first + len(preamble) + 9 * 16] = rng.integers(-24, 24, size=(9 * 16, 4))
    rx = np.tile(segment, (FLAT_WINDOWS, 1)).reshape(-1, 16, 4)
    on_edge = FLAT_PREAMBLE + 2 * (REPETITIONS - 1)
    events = []
    for delay in range(FLAT_WINDOWS):
        start = FLAT_SEGMENT * delay + on_edge
        events += [window(start, 1, 1), Event(start - RUNIN - 3, model.THRESHOLD, 0, value=FLAT_LOW),
                   Event(start + 1 + delay, model.THRESHOLD, 0, value=FLAT_HIGH)]
    metric, _ = model.metric_of(rx, PERIOD)

    def check(ports):
        burst = ports[0].bursts[0]
        before, peak, after = (int(metric[burst.n0 + step]) for step in (-1, 0, 1))
        if (burst.index, burst.frac) != (15, 0) or 2 * peak - before - after != 0 or after <= before:
            raise AssertionError(f"no peak with D = 0: index {burst.index}, M {before} {peak} {after}")
    return Case("port_fit_flat", [rx], events, len(rx), [model.PortSetup(threshold=FLAT_LOW)],
                {0: (1, FLAT_WINDOWS - 1, 0, 0, [1])}, check, strict=False)


# TOP CASES

class Top:
    """Streams, events and set-up of a top case, built port by port."""

    def __init__(self, name, length, seed):
        self.name = name
        self.length = length
        self.streams = [Stream(length, seed * 16 + port) for port in range(model.PORTS)]
        self.targets = [[] for _ in range(model.PORTS)]
        self.events = [Event(0, model.TSYNC)]
        self.setups = [model.PortSetup() for _ in range(model.PORTS)]
        self.found = None
        self.rx = None

    def bursts(self, port, first_word, blocks, offsets, guard=GUARD_WORDS, seed=0):
        self.targets[port] += chain(self.streams[port], first_word * 16, plans(blocks, offsets), guard, seed)

    def settle(self):
        self.rx, self.found = [], []
        for stream, targets in zip(self.streams, self.targets):
            words, found = settle(stream, targets)
            self.rx.append(words)
            self.found.append(found)

    def grants(self, wanted, sync=0):
        """Grants as (port, start, len, blocks, lead), each in a cycle of its own and in window order per port."""
        used = {event.cycle for event in self.events if event.kind == model.GRANT}
        last = {}
        for port, start, length, blocks, lead in sorted(wanted, key=lambda grant: grant[1]):
            cycle = max(start - lead, last.get(port, sync) + 1)
            while cycle in used:
                cycle += 1 if start - cycle > model.LEAD_MIN else -1
            if cycle <= last.get(port, sync) or start - cycle < model.LEAD_MIN:
                raise RuntimeError(f"no cycle for the grant of port {port} at {start}")
            used.add(cycle)
            last[port] = cycle
            self.events.append(grant(port, start, length, blocks, start - cycle, sync))

    def around(self, port, number, lead, before=2, length=5):
        start, span = window_around(self.found[port][number], before, length)
        return port, start, span, self.streams[port].bursts[number].blocks, lead

    def case(self, expect, check=None):
        return Case(self.name, self.rx, self.events, self.length, self.setups, expect, check)


def top_smoke():
    top = Top("top_smoke", 360, 1)
    top.bursts(0, 60, [20], [3], seed=20)
    top.bursts(5, 75, [20], [8], seed=25)
    top.settle()
    top.grants([top.around(0, 0, 40), top.around(5, 0, 45)])
    return top.case({0: (1, 0, 0, 0, [20]), 5: (1, 0, 0, 0, [20])})


def top_workload():
    top = Top("top_workload", 1540, 2)
    layouts = [[132, 9, 20], [13, 132, 8], [132, 10, 12], [15, 132, 6],
               [132, 11, 7], [14, 132, 9], [132, 21, 5], [6, 132, 18]]
    leads = [32, 33, 35, 40, 48, 64, 100, 160, 250, 400, 700, 1000]
    wanted = []
    for port, blocks in enumerate(layouts):
        offsets = [(7 * (3 * port + number)) % 16 for number in range(3)]
        top.bursts(port, 30 + 7 * port, blocks, offsets, seed=100 * port)
    top.settle()
    for port in range(model.PORTS):
        for number in range(3):
            start = window_around(top.found[port][number])[0]
            lead = min(leads[(5 * port + 3 * number) % len(leads)], start - 8)
            wanted.append(top.around(port, number, max(lead, 32)))
    top.grants(wanted)
    expect = {port: (3, 0, 0, 0, layouts[port]) for port in range(model.PORTS)}
    return top.case(expect, lambda ports: lanes_and_offsets(ports, 4, 16))


def top_backpressure():
    top = Top("top_backpressure", 1100, 3)
    expect = {}
    for port in range(model.PORTS):
        blocks = [8 + port % 3, 5, 10 - port % 4, 6]
        top.bursts(port, 30 + 11 * port, blocks, [(5 * port + 3 * k) % 16 for k in range(4)], guard=48,
                   seed=1000 + 10 * port)
        top.events.append(Event(1 + port, model.RANDOM_READY, port, mask=0xF, probability=57344 - 512 * port,
                                seed=0x3100 + port))
        expect[port] = (4, 0, 0, 0, blocks)
    top.settle()
    top.grants([top.around(port, number, 40 + 13 * port + 7 * number)
                for port in range(model.PORTS) for number in range(4)])
    return top.case(expect)


def top_capacity(name, offset):
    top = Top(name, 480, 4 + offset)
    top.bursts(3, 40, [20], [offset], seed=2000 + offset)
    top.bursts(1, 36, [12, 16], [5, 10], seed=2100)
    top.bursts(6, 60, [18, 9], [13, 2], seed=2200)
    top.settle()
    burst = top.streams[3].bursts[0]
    release = words_after(burst, 60)
    top.events += [Event(burst.start // 16 - 10, model.READY, 3, mask=0xF, value=0),
                   Event(release, model.READY, 3, mask=0xF, value=1)]
    top.grants([top.around(3, 0, 50), top.around(1, 0, 44), top.around(1, 1, 90),
                top.around(6, 0, 70), top.around(6, 1, 120)])
    last = max(burst.end for stream in top.streams for burst in stream.bursts) // 16
    top.length = max(release + 20, last + 30)
    return top.case({3: (1, 0, 1, 0, [15 if offset else 16]), 1: (2, 0, 0, 0, [12, 16]),
                     6: (2, 0, 0, 0, [18, 9])})


def top_capacity_o0():
    return top_capacity("top_capacity_o0", 0)


def top_capacity_o15():
    return top_capacity("top_capacity_o15", 15)


# The first stalled burst of each port delivers 16 blocks at o = 0 and 15 otherwise.
STALL_OFFSETS = [0, 5, 6, 15, 0, 9, 3, 11]
STALL_SHIFTS = [14, 5, 0, 18, 11, 3, 16, 9]

# Three bursts of 8, 8 and 2 blocks start 40 and 104 words after the first. Each carries one block of signal, so
# that the next preamble lies clear of it inside the granted payload. The lane of the first block is held from the
# start, so it holds four blocks of the first two bursts when the third is found with the dealer idle. Every lane
# stops 40 words before the ring fills, as the model needs for the refusal that follows.
FULL_LANE_STEPS = [0, 40, 104]
FULL_LANE_BLOCKS = [8, 8, 2]
FULL_LANE_STOP = 86                                     # words after the first burst's a0
FULL_LANE_RELEASE = 200


def full_lane(top, port, first, lane, lead):
    a0 = (top.found[port][first] + 1) // model.WORD_SAMPLES
    start = top.streams[port].bursts[first].start // model.WORD_SAMPLES
    top.events += [Event(start - 10, model.READY, port, mask=1 << lane, value=0),
                   Event(a0 + FULL_LANE_STOP, model.READY, port, mask=0xF, value=0),
                   Event(a0 + FULL_LANE_RELEASE, model.READY, port, mask=0xF, value=1)]
    wanted = []
    for number, blocks in enumerate(FULL_LANE_BLOCKS):
        start, length = window_around(top.found[port][first + number])
        wanted.append((port, start, length, blocks, lead))
    return wanted


def top_stall_two():
    top = Top("top_stall_two", 1550, 5)
    expect = {}
    leading = {}
    for port in range(model.PORTS):
        # (port + 2) % 3 bursts of 4 blocks go first, so the burst that is cut takes a different entry of the
        # burst queue from port to port while the lanes stay as they were.
        count = leading[port] = (port + 2) % 3
        first = 40
        if count:
            top.bursts(port, first, [4] * count, [(7 * port + 3 * number) % 16 for number in range(count)], guard=80,
                       seed=2900 + 100 * port)
            first = words_after(top.streams[port].bursts[-1], 80)
        offset = STALL_OFFSETS[port]
        top.bursts(port, first + STALL_SHIFTS[port], [20, 10], [offset, (12 - port) % 16], seed=3000 + 100 * port)
        second = top.streams[port].bursts[-1]
        top.bursts(port, words_after(second, 300), [8], [9], seed=3050 + 100 * port)
        first = words_after(top.streams[port].bursts[-1], 100)
        for number, step in enumerate(FULL_LANE_STEPS):
            top.bursts(port, first + step, [1], [(3 * port + 5 * number) % 16], seed=3070 + 100 * port + number)
        expect[port] = (count + 6, 0, 2, 0, [4] * count + [15 if offset else 16, 0, 8] + FULL_LANE_BLOCKS)
    top.settle()
    wanted = []
    for port in range(model.PORTS):
        count = leading[port]
        stalled, second = top.streams[port].bursts[count:count + 2]
        top.events += [Event(stalled.start // 16 - 10, model.READY, port, mask=0xF, value=0),
                       Event(words_after(second, 60), model.READY, port, mask=0xF, value=1)]
        wanted += [top.around(port, number, 36) for number in range(count)]
        wanted += [top.around(port, count + number, 40 + 20 * number) for number in range(3)]
        lane = ((15 if STALL_OFFSETS[port] else 16) + 8) % model.LANES
        wanted += full_lane(top, port, count + 3, lane, 40 + 2 * port)
    top.grants(wanted)
    return top.case(expect)


def edge_windows(top, port):
    first, last, before, after = top.found[port]
    return [(port, first // 16, 3, 6, 36), (port, last // 16 - 1, 2, 6, 40),
            (port, (before + 1) // 16, 4, 6, 52), (port, after // 16 - 3, 3, 6, 33)]


def top_window_edges():
    top = Top("top_window_edges", 660, 6)
    for port, first in ((1, 40), (6, 47)):
        top.bursts(port, first, [6, 6, 6, 6], [1, 0, 0, 1], guard=40, seed=4000 + 100 * port)
    top.settle()
    top.grants(edge_windows(top, 1) + edge_windows(top, 6))
    return top.case({1: (2, 2, 0, 0, [6, 6]), 6: (2, 2, 0, 0, [6, 6])},
                    lambda ports: [indices([0, 31], port)(ports) for port in (1, 6)])


def top_no_preamble():
    top = Top("top_no_preamble", 520, 7)
    top.bursts(2, 60, [8], [10], seed=5000)
    top.bursts(5, 64, [8], [4], seed=5100)
    top.bursts(3, 200, [6], [7], seed=5200)
    top.settle()
    for port, margin in ((2, 0), (5, -1)):
        metric, _ = model.metric_of(top.rx[port], PERIOD)
        top.setups[port].threshold = int(metric[top.found[port][0]]) + margin
    top.grants([(0, 50, 6, 5, 40), (0, 120, 30, 5, 100), (3, 60, 20, 4, 45), top.around(3, 0, 60),
                top.around(2, 0, 50), top.around(5, 0, 55), (0, 300, 10, 3, 200)])
    return top.case({0: (0, 3, 0, 0, []), 2: (0, 1, 0, 0, []), 3: (1, 1, 0, 0, [6]), 5: (1, 0, 0, 0, [8])})


def grant_at(port, cycle, lead, length, blocks, sync=0):
    """A grant issued in cycle with the given lead on the timebase started by a TSYNC at sync."""
    return Event(cycle, model.GRANT, port, (cycle + lead - sync - 1) % model.TIMEBASE_WRAP, length, blocks)


def top_grants():
    top = Top("top_grants", 1120, 8)
    top.setups[7].enable = False
    top.bursts(0, 90, [5], [0], seed=6000)
    top.bursts(2, 120, [8, 6], [5, 9], seed=6100)
    top.bursts(1, 560, [4, 4, 4, 4], [3, 8, 13, 2], seed=6200)
    top.bursts(4, 690, [6], [11], seed=6300)
    top.bursts(3, 880, [5, 5], [6, 14], guard=40, seed=6400)
    top.settle()

    # a window granted with lead 32, and grants that are late or empty
    top.grants([top.around(0, 0, 32)])
    top.events += [grant_at(0, 20, 31, 4, 4), grant_at(0, 22, 32768, 4, 4), grant_at(0, 24, 65535, 4, 4),
                   grant_at(5, 26, 60, 0, 4), grant_at(5, 28, 60, 4, 0), grant_at(7, 30, 80, 4, 4),
                   grant_at(6, 32, 32767, 4, 4)]

    # a long window, a grant whose run-in would start before it closes, and one that starts after
    first = window_around(top.found[2][0])[0]
    top.grants([(2, first, 80, 8, 60), (2, first + 85, 4, 4, 64), top.around(2, 1, 68)])

    # four grants fill port 1's queue and the fifth waits for room
    for number in range(4):
        _, start, length, blocks, _ = top.around(1, number, 0)
        top.events.append(grant_at(1, 300 + number, start - 300 - number, length, blocks))
    _, start, length, blocks, _ = top.around(4, 0, 0)
    top.events.append(grant_at(4, 305, start - 305, length, blocks))

    # a TSYNC while port 3 has a window queued, then a grant on the new timebase
    sync = 780
    _, start, length, blocks, _ = top.around(3, 0, 0, 1, 3)
    top.events.append(grant_at(3, 640, start - 640, length, blocks))
    top.events.append(Event(sync, model.TSYNC))
    _, start, length, blocks, _ = top.around(3, 1, 0, 1, 3)
    top.events.append(grant_at(3, 830, start - 830, length, blocks, sync))
    return top.case({0: (1, 0, 0, 3, [5]), 1: (4, 0, 0, 0, [4, 4, 4, 4]), 2: (2, 0, 0, 1, [8, 6]),
                     3: (2, 0, 0, 0, [5, 5]), 4: (1, 0, 0, 0, [6]), 5: (0, 0, 0, 2, []), 7: (0, 0, 0, 1, [])})


def top_reset_smp():
    top = Top("top_reset_smp", 2300, 9)
    for port in range(4):
        top.bursts(port, 40 + 9 * port, [7, 10], [port, 15 - port], seed=7000 + 100 * port)
    top.bursts(6, 120, [9], [12], seed=7600)
    top.bursts(4, 600, [6], [5], seed=7400)
    for port, first in ((0, 1900), (4, 1920), (5, 1940), (7, 1960)):
        top.bursts(port, first, [9], [(3 * port + 1) % 16], seed=7800 + port)
    top.settle()
    before = [top.around(port, number, 40 + 10 * port + 30 * number) for port in range(4) for number in range(2)]
    before += [top.around(6, 0, 50), top.around(4, 0, 45)]
    top.grants(before)
    top.events.append(grant_at(5, 400, 420, 5, 4))

    # reset while port 4 searches a preamble, then set-up and a new TSYNC
    reset = top.streams[4].bursts[0].start // 16 + MID_PREAMBLE_WORDS
    config = reset + 20 + 1200
    sync = config + 10
    top.events += [Event(reset, model.RESET_SMP, value=20), Event(config, model.CONFIG), Event(sync, model.TSYNC)]
    after = [top.around(port, len(top.found[port]) - 1, 45 + 7 * port) for port in (0, 4, 5, 7)]
    top.grants(after, sync)
    top.events.append(grant_at(7, sync + 30, 20, 4, 4, sync))
    return top.case({0: (1, 0, 0, 0, [7, 10, 9]), 1: (0, 0, 0, 0, [7, 10]), 2: (0, 0, 0, 0, [7, 10]),
                     3: (0, 0, 0, 0, [7, 10]), 4: (1, 0, 0, 0, [9]), 5: (1, 0, 0, 0, [9]),
                     6: (0, 0, 0, 0, [9]), 7: (1, 0, 0, 1, [9])})


def top_reset_cfg():
    top = Top("top_reset_cfg", 820, 10)
    expect = {}
    for port in (0, 3, 6):
        top.bursts(port, 40 + 5 * port, [12, 9], [port + 2, 14 - port], guard=60, seed=8000 + 100 * port)
        expect[port] = (2, 0, 0, 0, [12, 9])
    top.settle()
    top.grants([top.around(port, number, 40 + 30 * number + port) for port in (0, 3, 6) for number in range(2)])
    top.events.append(Event(300, model.RESET_CFG, value=40))
    return top.case(expect)


# Words from a0 to the release of a port's stalled lanes, which set its HIGH_WATER. Port 0 stalls its second
# burst, which starts on lane 1 behind a first burst of 5 blocks, and port 2 has the cut burst.
REGISTER_RELEASE = [44, 28, None, 36, 44, 52, 60, 68]


def top_registers():
    top = Top("top_registers", 640, 11)
    for port in range(model.PORTS):
        blocks = {0: 5, 2: 20}.get(port, 3 + port)
        top.bursts(port, 40 + 6 * port, [blocks], [(5 * port + 2) % 16], seed=9000 + 100 * port)
    top.bursts(0, words_after(top.streams[0].bursts[0], 80), [6], [13], seed=9050)
    top.bursts(6, 300, [4], [6], seed=9700)
    top.settle()
    top.grants([top.around(port, 0, 40 + 3 * port) for port in range(model.PORTS)] + [top.around(6, 1, 80)] +
               [top.around(0, 1, 60)])
    top.grants([(1, 250, 8, 4, 60)])
    top.events += [grant_at(3, 200, 10, 4, 4), grant_at(5, 210, 60, 4, 0)]
    stalled = top.streams[2].bursts[0]
    top.events += [Event(stalled.start // 16 - 10, model.READY, 2, mask=0xF, value=0),
                   Event(words_after(stalled, 60), model.READY, 2, mask=0xF, value=1)]
    for port, release in enumerate(REGISTER_RELEASE):
        if release is None:
            continue
        number = 1 if port == 0 else 0
        burst = top.streams[port].bursts[number]
        a0 = (top.found[port][number] + 1) // model.WORD_SAMPLES
        top.events += [Event(burst.start // 16 - 10, model.READY, port, mask=0xF, value=0),
                       Event(a0 + release, model.READY, port, mask=0xF, value=1)]
    cut = 15 if (top.found[2][0] + 1) % 16 else 16
    expect = {port: (1, 0, 0, 0, [3 + port]) for port in range(model.PORTS)}
    expect.update({0: (2, 0, 0, 0, [5, 6]), 1: (1, 1, 0, 0, [4]), 2: (1, 0, 1, 0, [cut]), 3: (1, 0, 0, 1, [6]),
                   5: (1, 0, 0, 1, [8]), 6: (2, 0, 0, 0, [9, 4])})
    return top.case(expect, first_lane(0, 1, 1))


# Each port takes 16 bursts of 5 blocks. The lane of block 0 is held until well after block 4 has been dealt to it,
# and the other lanes are ready, so block 0 alone holds F and the ring refuses words from a0 + 128 until the lane is
# released. Block 4 is 32 words younger, so a lane slot that took block 4's age for block 0 would let the ring write
# over block 0. With 5 blocks a burst the held lane and its tail slot step through all 16 pairs.
AGE_BURSTS = 16
AGE_BLOCKS = 5
AGE_RELEASE = 184                                       # words after a0, 24 past the words block 4's age would allow
AGE_GUARD = 266


def held_slots(ports):
    """Every refusal starts at a0 + 128 of a held burst and ends clear of the next burst's words, and block 0 of
    each port's bursts sits once in every lane slot."""
    for port, result in enumerate(ports):
        dealt = [0] * model.LANES
        pairs = set()
        for burst in result.bursts:
            pairs.add((burst.lane_first, dealt[burst.lane_first] % 4))
            for block in range(burst.delivered):
                dealt[(burst.lane_first + block) % model.LANES] += 1
        if len(pairs) != model.LANES * 4:
            raise AssertionError(f"port {port} holds block 0 in {len(pairs)} lane slots")

        words = np.array(result.refused)
        runs = np.split(words, np.flatnonzero(np.diff(words) > 1) + 1) if len(words) else []
        if len(runs) != len(result.bursts):
            raise AssertionError(f"port {port}: {len(runs)} refusals for {len(result.bursts)} bursts")
        for number, (run, burst) in enumerate(zip(runs, result.bursts)):
            if int(run[0]) != burst.first_word + model.RING_WORDS:
                raise AssertionError(f"port {port} burst {number}: refusal starts at {run[0]}")
            following = result.bursts[number + 1:number + 2]
            if following and int(run[-1]) + model.MARGIN > following[0].first_word:
                raise AssertionError(f"port {port} burst {number}: refusal ends at {run[-1]}, close to the next")


def top_lane_ages():
    top = Top("top_lane_ages", 40 + 7 * model.PORTS + AGE_BURSTS * 320 + 300, 12)
    for port in range(model.PORTS):
        offsets = [(3 * port + 5 * number) % 16 for number in range(AGE_BURSTS)]
        top.bursts(port, 40 + 7 * port, [AGE_BLOCKS] * AGE_BURSTS, offsets, guard=AGE_GUARD, seed=10000 + 100 * port)
    top.settle()
    wanted = []
    last = 0
    for port in range(model.PORTS):
        for number, burst in enumerate(top.streams[port].bursts):
            a0 = (top.found[port][number] + 1) // model.WORD_SAMPLES
            held = 1 << number % model.LANES
            top.events += [Event(burst.start // 16 - 10, model.READY, port, mask=held, value=0),
                           Event(a0 + AGE_RELEASE, model.READY, port, mask=held, value=1)]
            wanted.append(top.around(port, number, 40 + 3 * port))
            last = max(last, a0 + AGE_RELEASE)
    top.grants(wanted)
    top.length = last + 40
    case = top.case({port: (AGE_BURSTS, 0, 0, 0, [AGE_BLOCKS] * AGE_BURSTS) for port in range(model.PORTS)},
                    held_slots)
    case.strict = False
    return case


BUILDERS = [port_smoke, top_smoke, port_workload, port_backpressure, port_capacity_o0, port_capacity_o15,
            port_stall_two, port_enable_cut, port_window_edges, port_no_preamble, port_restart, port_fit,
            port_queue_skew, top_workload, top_backpressure, top_capacity_o0, top_capacity_o15, top_stall_two,
            top_window_edges, top_no_preamble, top_grants, top_reset_smp, top_reset_cfg, top_registers,
            port_last_beat_127, port_last_beat_128, port_hold_release, port_hold_wrap, port_fit_flat,
            top_lane_ages]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (all when none)")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--quiet", action="store_true")
    options = parser.parse_args()
    for builder in BUILDERS:
        if options.names and builder.__name__ not in options.names:
            continue
        case = builder()
        ports = run(case)
        verify(case, ports)
        write(case, ports, options.out)
        if not options.quiet:
            print(summary(case, ports))


if __name__ == "__main__":
    main()
