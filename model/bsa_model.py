from collections import deque
from dataclasses import dataclass, field

import numpy as np

# SIZES
PERIODS = (32, 64, 96, 128)
WORD_SAMPLES = 16
RING_WORDS = 128
BLOCK_WORDS = 8
BLOCK_BEATS = 32
LANES = 4
PORTS = 8
BURSTS_HELD = 3             # two queued and one in delivery
GRANT_QUEUE = 4
LEAD_MIN = 32
LEAD_MAX = 32767
COUNTER_MAX = 0xFFFF
TIMEBASE_WRAP = 1 << 16
THRESHOLD_RESET = 0x2000
RESET_SYNC = 3              # cycles the synchronizer holds the logic after rst_n rises

# The model does not count cycles inside the port. These figures place its events
# close enough to the hardware's to judge the buffer and queue, and every decision
# that depends on them must hold over MARGIN cycles either way.
REPORT_DELAY = 13           # word of confirmation to st_detect
LAUNCH_DELAY = 6            # block known complete to its first beat
GATE_TAIL = 6               # words the detector clock runs past the end of a search
MARGIN = 40
LEVEL_LIMIT = 100           # largest distance from F to the write position without a full stall

# EVENT KINDS
GRANT = 0x01
TSYNC = 0x02
WINDOW = 0x03
ENABLE = 0x04
READY = 0x05
RANDOM_READY = 0x06
RESET_SMP = 0x07
RESET_CFG = 0x08
CONFIG = 0x09
THRESHOLD = 0x0A
END = 0xFF


class CaseError(Exception):
    """The outcome would depend on cycle timing that the model does not predict."""


@dataclass(order=True)
class Event:
    cycle: int
    kind: int
    port: int = 0
    start: int = 0
    length: int = 0
    blocks: int = 0
    value: int = 0
    mask: int = 0xF
    probability: int = 0
    seed: int = 0


@dataclass
class PortSetup:
    enable: bool = True
    threshold: int = THRESHOLD_RESET
    repetitions: int = 4


def check_period(period):
    if period not in PERIODS:
        raise ValueError(f"PREAMBLE_PERIOD must be one of {PERIODS}, not {period}")
    return period


def runin(period):
    return 3 * period // 16 + period // 32 + 2


def metric_shift(period):
    return (period - 1).bit_length() - 3


def pack_samples(samples):
    s = np.asarray(samples, dtype=np.int64) & 0x3F
    return s[..., 0] | s[..., 1] << 6 | s[..., 2] << 12 | s[..., 3] << 18


# DETECTOR

class Detector:
    def __init__(self, period=64):
        self.period = check_period(period)
        self.shift = metric_shift(period)
        self.quantized = np.zeros((period, 4), dtype=np.int64)
        self.products = np.zeros((period, 2), dtype=np.int64)
        self.shifted = np.zeros((period, 2), dtype=np.int64)
        self.running = np.zeros(2, dtype=np.int64)
        self.age = 0                                    # words since the last restart

    def restart(self):
        # The product line is cleared whole, so the P products before the restart are
        # subtracted as zero and C(n) sums only restart-zeroed products.
        self.products[:] = 0
        self.shifted[:] = 0
        self.running[:] = 0
        self.age = 0

    def copy(self):
        other = Detector(self.period)
        other.quantized = self.quantized.copy()
        other.products = self.products.copy()
        other.shifted = self.shifted.copy()
        other.running = self.running.copy()
        other.age = self.age
        return other

    def advance(self, words):
        """Run whole words through the detector, return M and its validity per sample."""
        period = self.period
        count = len(words)
        quantized = np.asarray(words, dtype=np.int64).reshape(-1, 4) >> 3

        # lag-P products
        history = np.concatenate([self.quantized, quantized])
        now, lag = history[period:], history[:-period]
        real = now[:, 0] * lag[:, 0] + now[:, 1] * lag[:, 1] + now[:, 2] * lag[:, 2] + now[:, 3] * lag[:, 3]
        imag = now[:, 1] * lag[:, 0] - now[:, 0] * lag[:, 1] + now[:, 3] * lag[:, 2] - now[:, 2] * lag[:, 3]
        products = np.stack([real, imag], axis=1)

        # restart zeroing
        age = self.age + np.arange(count * WORD_SAMPLES) // WORD_SAMPLES
        products[age < period // WORD_SAMPLES] = 0

        # running sum
        product_line = np.concatenate([self.products, products])
        correlation = self.running + np.cumsum(products - product_line[:-period], axis=0)

        # metric
        shifted = correlation >> self.shift
        shifted_line = np.concatenate([self.shifted, shifted])
        delayed = shifted_line[:-period]
        metric = -(shifted[:, 0] * delayed[:, 0] + shifted[:, 1] * delayed[:, 1])
        valid = age >= 3 * period // WORD_SAMPLES

        self.quantized = history[-period:]
        self.products = product_line[-period:]
        self.shifted = shifted_line[-period:]
        self.running = correlation[-1].copy()
        self.age += count
        return metric, valid


def metric_of(samples, period=64):
    """M over a sample stream that starts with a restart (a whole number of words)."""
    detector = Detector(period)
    detector.restart()
    return detector.advance(np.asarray(samples).reshape(-1, WORD_SAMPLES, 4))


# PEAK SEARCH AND FIT

@dataclass
class Search:
    found: bool
    index: int = 0              # n0, in samples of the port stream
    peak: int = 0
    end_word: int = 0           # word of the confirmation, or the last word of the span


def peak_search(metric, valid, base_word, start, length, threshold, period=64):
    """Search the span of a window over M given from word base_word on.

    threshold is a number or a function of the word.
    """
    holdoff = period // 32
    first = start - period // 32
    last = start + length + period // 32 - 1
    if callable(threshold):
        limit = threshold
    else:
        def limit(word):
            return threshold
    held = None
    count = 0
    for word in range(first, last + holdoff + 1):
        offset = (word - base_word) * WORD_SAMPLES
        if offset < 0 or offset + WORD_SAMPLES > len(metric):
            raise ValueError(f"metric does not cover word {word}")

        # word candidate
        candidate = None
        if word <= last:
            values = metric[offset:offset + WORD_SAMPLES]
            usable = valid[offset:offset + WORD_SAMPLES] & (values > limit(word))
            if usable.any():
                position = int(np.argmax(np.where(usable, values, np.iinfo(np.int64).min)))
                candidate = (word * WORD_SAMPLES + position, int(values[position]))

        # hold and confirm
        if candidate is not None and (held is None or candidate[1] > held[1]):
            held = candidate
            count = holdoff
        elif held is not None:
            count -= 1
            if count == 0:
                return Search(True, held[0], held[1], word)
        if held is None and word >= last:
            return Search(False, end_word=word)
    raise AssertionError("search ran past its hold-off")


def fit_frac(peak, before, after):
    denominator = 2 * peak - before - after
    if denominator == 0:
        return 0
    spread = after - before
    rounded = (64 * abs(spread) + denominator) // (2 * denominator)
    return min(rounded, 31) if spread > 0 else -rounded


# PORT

@dataclass
class Burst:
    port: int
    index: int                  # n0 - 16 s
    n0: int
    frac: int
    peak: int
    granted: int
    window_start: int
    report: int                 # cycle of st_detect, approximate
    delivered: int = None
    lane_first: int = None
    next_block: int = field(default=0, repr=False)
    open_blocks: set = field(default_factory=set, repr=False)
    accepted: int = field(default=None, repr=False)
    drained: int = field(default=None, repr=False)

    @property
    def first_word(self):
        return (self.n0 + 1) // WORD_SAMPLES

    @property
    def offset(self):
        return (self.n0 + 1) % WORD_SAMPLES

    @property
    def cut(self):
        return self.delivered < self.granted

    def raw_words(self, block):
        first = self.first_word + BLOCK_WORDS * block
        return first, first + BLOCK_WORDS - 1 + (self.offset != 0)


@dataclass
class Counts:
    bursts: int = 0
    noburst: int = 0
    overflow: int = 0
    late: int = 0

    def add(self, name):
        setattr(self, name, min(getattr(self, name) + 1, COUNTER_MAX))

    def word(self):
        return self.bursts << 48 | self.noburst << 32 | self.overflow << 16 | self.late


@dataclass
class PortResult:
    bursts: list = field(default_factory=list)           # accepted, in order of n0
    lanes: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    counts: Counts = field(default_factory=Counts)
    outcomes: list = field(default_factory=list)         # (window, kind, search)
    level_max: int = 0
    refused: list = field(default_factory=list)          # words refused because the ring was full


def _per_cycle(length, initial, changes):
    values = np.full(length, initial, dtype=np.int64)
    for cycle, value in sorted(changes, key=lambda change: change[0]):
        values[max(cycle, 0):] = value
    return values


def _reset_spans(events):
    return [(event.cycle, event.cycle + event.value) for event in events if event.kind == RESET_SMP]


def _in_reset(cycle, spans, tail=RESET_SYNC):
    return any(low <= cycle < high + tail for low, high in spans)


def _ready_plan(events, port, lane):
    """Deterministic ready per cycle, or None where it is random."""
    plan = []
    for event in sorted(events):
        if event.port != port or not event.mask >> lane & 1:
            continue
        if event.kind == READY:
            plan.append((event.cycle, bool(event.value), None))
        elif event.kind == RANDOM_READY:
            rng = np.random.default_rng(event.seed * LANES + lane)
            plan.append((event.cycle, None, (rng, event.probability / 65536.0)))
    return plan


class _Lane:
    def __init__(self, plan):
        self.plan = plan
        self.step = 0
        self.mode = (True, None)
        self.blocks = deque()                           # [burst, block, available, beats]

    def ready(self, cycle, draining):
        while self.step < len(self.plan) and self.plan[self.step][0] <= cycle:
            self.mode = self.plan[self.step][1:]
            self.step += 1
        if draining:
            return True, False
        value, random = self.mode
        if random is None:
            return value, not value
        rng, probability = random
        return bool(rng.random() < probability), False


def simulate_port(rx, events, setup=None, period=64, end=None, port=0, strict=False):
    """Run one partition over its rx words and events. Windows come as WINDOW events."""
    check_period(period)
    setup = setup or PortSetup()
    rx = np.asarray(rx)
    end = len(rx) if end is None else end
    events = sorted(event for event in events if event.port == port or event.kind == RESET_SMP)
    resets = _reset_spans(events)
    enable = _per_cycle(len(rx) + 1, int(setup.enable),
                        [(event.cycle, event.value) for event in events if event.kind == ENABLE])
    threshold = _per_cycle(len(rx) + 1, setup.threshold,
                           [(event.cycle, event.value) for event in events if event.kind == THRESHOLD])
    windows = [event for event in events if event.kind == WINDOW]
    result = PortResult()
    reports = _detect(rx, windows, resets, enable, threshold, period, port, result, end, strict)
    _deliver(rx, events, resets, enable, reports, end, port, result, strict)
    return result


def _detect(rx, windows, resets, enable, threshold, period, port, result, end, strict):
    detector = Detector(period)
    lead = runin(period)
    holdoff = period // 32
    done = None                                         # last word the detector ran
    previous = None
    reports = []
    for window in windows:
        start, length = window.start, window.length
        arm = start - lead
        last = start + length + period // 32 - 1 + holdoff
        if strict and previous is not None and arm < previous.start + previous.length:
            raise CaseError(f"window at {start} arms before the window at {previous.start} closes")
        if strict and last + REPORT_DELAY + 8 >= end:
            raise CaseError(f"window at {start} ends too close to the end of the case")
        previous = window

        # a reset just before the window delays its restart
        if done is not None and any(done < low < arm for low, _ in resets):
            done = None
        released = [high + RESET_SYNC for low, high in resets if low < arm < high + RESET_SYNC]
        if released:
            arm = max(released)
            done = None

        # restart unless the clock never stopped
        if done is None or arm > done + GATE_TAIL:
            detector.restart()
            first = arm
        else:
            first = done + 1
        trial = detector.copy()
        metric, valid = trial.advance(rx[first:last + 1])
        search = peak_search(metric, valid, first, start, length, lambda word: threshold[word], period)

        # a reset before the outcome drops the window
        asserted = [low for low, _ in resets if arm <= low <= search.end_word + REPORT_DELAY]
        if asserted:
            if strict and max(asserted) > search.end_word - 2 * holdoff:
                raise CaseError(f"reset close to the outcome of the window at {start}")
            result.outcomes.append((window, "reset", None))
            done = None
            continue
        detector.advance(rx[first:search.end_word + 1])
        done = search.end_word

        if strict:
            if len(set(threshold[arm:search.end_word + 1])) > 1:
                raise CaseError(f"threshold changes during the window at {start}")
            if len(set(enable[max(search.end_word - MARGIN, 0):search.end_word + MARGIN])) > 1:
                raise CaseError(f"enable changes close to the outcome of the window at {start}")
            if released:
                nominal = Detector(period)
                nominal.restart()
                metric_nominal, valid_nominal = nominal.advance(rx[start - lead:last + 1])
                other = peak_search(metric_nominal, valid_nominal, start - lead, start, length,
                                    lambda word: threshold[word], period)
                if (other.found, other.index) != (search.found, search.index):
                    raise CaseError(f"window at {start} depends on the reset release")

        inside = start * WORD_SAMPLES <= search.index < (start + length) * WORD_SAMPLES
        if search.found and inside and enable[search.end_word]:
            position = search.index - first * WORD_SAMPLES
            frac = fit_frac(search.peak, int(metric[position - 1]), int(metric[position + 1]))
            burst = Burst(port, search.index - start * WORD_SAMPLES, search.index, frac, search.peak,
                          window.blocks, start, search.end_word + REPORT_DELAY)
            reports.append((burst.report, burst))
            result.outcomes.append((window, "found", search))
        else:
            reports.append((search.end_word + REPORT_DELAY, None))
            result.outcomes.append((window, "noburst", search))
    return reports


def _deliver(rx, events, resets, enable, reports, end, port, result, strict):
    length = len(rx)
    written = np.zeros(length, dtype=bool)
    refused = np.zeros(length, dtype=bool)
    lanes = [_Lane(_ready_plan(events, port, lane)) for lane in range(LANES)]
    stalled = np.zeros(length + 1, dtype=bool)          # every lane held low by READY
    random_ready = np.zeros(length + 1, dtype=bool)
    oldest = np.zeros(length + 1, dtype=np.int64)
    held = []                                           # accepted bursts not yet drained
    stream = []                                         # dealt blocks: (burst, block, lane)
    block_count = 0
    counted = []
    decisions = []                                      # (cycle, accepted) of every report of a burst
    finishes = []
    pending = deque(sorted(reports, key=lambda report: report[0]))

    def oldest_needed(cycle):
        if not held:
            return cycle
        burst = held[0]
        block = min(burst.open_blocks) if burst.open_blocks else burst.next_block
        return burst.first_word + BLOCK_WORDS * block

    cycle = 0
    while True:
        draining = cycle >= end
        if draining and not held and not pending:
            break
        if cycle > end + 20000:
            raise AssertionError("port did not drain")

        # reset
        if any(low == cycle for low, _ in resets):
            if strict and held:
                raise CaseError(f"reset at {cycle} while a burst is held")
            for burst in held:
                if burst.delivered is None:
                    burst.delivered = burst.next_block
            held.clear()
            for lane in lanes:
                lane.blocks.clear()
            block_count = 0
            counted.clear()
        in_reset = _in_reset(cycle, resets)

        # reports
        while pending and pending[0][0] <= cycle:
            _, burst = pending.popleft()
            if in_reset:
                continue
            if burst is None:
                counted.append("noburst")
                continue
            decisions.append((cycle, len(held) < BURSTS_HELD))
            if len(held) >= BURSTS_HELD:
                counted.append("overflow")
                result.outcomes.append((None, "queue full", burst))
                continue
            burst.accepted = cycle
            held.append(burst)
            result.bursts.append(burst)
            counted.append("bursts")

        # write
        needed = oldest_needed(cycle)
        if cycle <= length:
            oldest[cycle] = needed
        result.level_max = max(result.level_max, cycle - needed)
        if cycle < length:
            full = cycle - needed >= RING_WORDS
            written[cycle] = bool(enable[cycle]) and not in_reset and not full
            refused[cycle] = bool(enable[cycle]) and not in_reset and full

        # deal blocks in order
        for burst in held:
            while burst.delivered is None:
                block = burst.next_block
                first, last = burst.raw_words(block)
                if block < burst.granted and last > cycle:
                    break
                if strict and block < burst.granted and last >= end:
                    raise CaseError(f"burst at n0 {burst.n0} needs words past the end of the case")
                if block < burst.granted and last < length and written[first:last + 1].all():
                    lane = block_count % LANES
                    if block == 0:
                        burst.lane_first = lane
                    lanes[lane].blocks.append([burst, block, cycle + LAUNCH_DELAY, 0])
                    stream.append((burst, block, lane))
                    burst.open_blocks.add(block)
                    burst.next_block += 1
                    block_count += 1
                    continue
                burst.delivered = block
                if block < burst.granted:
                    counted.append("overflow")
            if burst.delivered is None:
                break

        # lanes
        all_stalled = True
        for lane in lanes:
            ready, stall = lane.ready(cycle, draining)
            all_stalled = all_stalled and stall
            if cycle <= length and lane.mode[1] is not None and not draining:
                random_ready[cycle] = True
            if not lane.blocks:
                continue
            entry = lane.blocks[0]
            if entry[2] > cycle or not ready:
                continue
            entry[3] += 1
            if entry[3] == BLOCK_BEATS:
                lane.blocks.popleft()
                entry[0].open_blocks.discard(entry[1])
                finishes.append(cycle)
                if lane.blocks:
                    lane.blocks[0][2] = max(lane.blocks[0][2], cycle + 1)
        if cycle <= length:
            stalled[cycle] = all_stalled

        # drained bursts leave
        while held and held[0].delivered is not None and not held[0].open_blocks:
            held.pop(0).drained = cycle
        cycle += 1

    for counter in counted:
        result.counts.add(counter)
    result.refused = [int(word) for word in np.flatnonzero(refused)]
    _lanes_from_stream(rx, stream, result)
    if strict:
        _check_port(result, reports, decisions, refused, stalled, random_ready, oldest, finishes, end)


def _lanes_from_stream(rx, stream, result):
    packed = pack_samples(np.asarray(rx).reshape(-1, 4))
    for burst, block, lane in stream:
        base = (burst.first_word + block * BLOCK_WORDS) * WORD_SAMPLES + burst.offset
        beats = packed[base:base + BLOCK_BEATS * 4].reshape(BLOCK_BEATS, 4)
        for beat, samples in enumerate(beats):
            value = int(samples[0]) | int(samples[1]) << 24 | int(samples[2]) << 48 | int(samples[3]) << 72
            first = block == 0 and beat == 0
            last = block == burst.delivered - 1 and beat == BLOCK_BEATS - 1
            result.lanes[lane].append((beat == 0, first, last, burst.frac, value))


def _check_port(result, reports, decisions, refused, stalled, random_ready, oldest, finishes, end):
    needed = [(burst.first_word, burst.raw_words(burst.granted - 1)[1]) for _, burst in reports if burst is not None]

    # queue decisions clear of the bursts' comings and goings
    for cycle, accepted in decisions:
        for moment in (cycle - MARGIN, cycle + MARGIN):
            still = sum(1 for burst in result.bursts
                        if burst.accepted < cycle and (burst.drained is None or burst.drained > moment))
            if (still < BURSTS_HELD) != accepted:
                raise CaseError(f"burst queue decision at {cycle} depends on delivery timing")

    # refused words only under a full stall, with both ends of each run clear
    words = np.flatnonzero(refused)
    if not len(words):
        if result.level_max > LEVEL_LIMIT:
            raise CaseError(f"buffer level reaches {result.level_max} words")
        return
    runs = np.split(words, np.flatnonzero(np.diff(words) > 1) + 1)
    for run in runs:
        low, high = int(run[0]), int(run[-1])
        if random_ready[max(low - MARGIN, 0):high + MARGIN].any():
            raise CaseError(f"words {low}..{high} refused under random ready")
        if len(set(oldest[max(low - MARGIN, 0):low + 1])) > 1 or not stalled[low]:
            raise CaseError(f"start of the refusal at {low} depends on delivery timing")
        if any(low - MARGIN <= finish <= low for finish in finishes):
            raise CaseError(f"a block finishes close to the refusal at {low}")
        if any(first < high + MARGIN and last > high - MARGIN for first, last in needed):
            raise CaseError(f"end of the refusal at {high} touches a burst")


# TOP

@dataclass
class TopResult:
    ports: list
    windows: list               # per port, the WINDOW events the grant logic opened
    late: list                  # per port, (cycle, reason)
    taken: list                 # (cycle, grant event)

    @property
    def bursts(self):
        merged = [burst for result in self.ports for burst in result.bursts]
        return sorted(merged, key=lambda burst: (burst.n0, burst.port))


def _grants(events, setups, period, end, pop_at_close=False, ready_lag=0):
    lead_runin = runin(period)
    resets = _reset_spans(events)
    tsyncs = {event.cycle for event in events if event.kind == TSYNC}
    configs = {event.cycle for event in events if event.kind == CONFIG}
    enabled = [setup.enable for setup in setups]
    waiting = deque(sorted((event for event in events if event.kind == GRANT), key=lambda event: event.cycle))
    queues = [deque() for _ in range(PORTS)]
    current = [None] * PORTS
    windows = [[] for _ in range(PORTS)]
    late = [[] for _ in range(PORTS)]
    taken = []
    slacks = []                                         # run-in slack of heads met at a window close
    history = deque([True] * (ready_lag + 1), maxlen=ready_lag + 1)
    timebase = None
    presented = 0                                       # first cycle the next grant can be on the bus
    for cycle in range(end + 1):
        in_reset = _in_reset(cycle, resets)
        if in_reset:
            for port in range(PORTS):
                queues[port].clear()
                current[port] = None
            timebase = None
            enabled = [False] * PORTS
        if cycle in configs:
            enabled = [setup.enable for setup in setups]
            history.extend([False] * (ready_lag + 1))

        # grant handshake
        ready = history[0] and not in_reset
        if waiting and waiting[0].cycle <= cycle and presented <= cycle and ready:
            grant = waiting.popleft()
            presented = cycle + 1
            if timebase is None:
                raise CaseError(f"grant taken at {cycle} before a TSYNC")
            lead = (grant.start - timebase) % TIMEBASE_WRAP
            taken.append((cycle, grant))
            if lead < LEAD_MIN or lead > LEAD_MAX:
                late[grant.port].append((cycle, "lead"))
            elif grant.length == 0 or grant.blocks == 0:
                late[grant.port].append((cycle, "empty"))
            elif not enabled[grant.port]:
                late[grant.port].append((cycle, "disabled"))
            else:
                queues[grant.port].append(Event(cycle + lead - lead_runin, WINDOW, grant.port,
                                                cycle + lead, grant.length, grant.blocks))

        # window timing, one window at a time per port
        for port in range(PORTS):
            window = current[port]
            closing = window is not None and cycle >= window.start + window.length
            if closing:
                current[port] = None
            queue = queues[port]
            while queue and current[port] is None:
                head = queue[0]
                if closing:
                    slacks.append((port, head.start - lead_runin - cycle))
                if head.start - cycle < lead_runin:
                    queue.popleft()
                    late[port].append((cycle, "run-in"))
                    continue
                if head.cycle == cycle:
                    current[port] = queue.popleft()
                    windows[port].append(current[port])
                break
        occupied = [len(queues[port]) + (pop_at_close and current[port] is not None) for port in range(PORTS)]
        history.append(all(count < GRANT_QUEUE for count in occupied) and not in_reset)
        if cycle in tsyncs:
            timebase = 0
        elif timebase is not None:
            timebase = (timebase + 1) % TIMEBASE_WRAP
    if waiting:
        raise CaseError(f"{len(waiting)} grants never taken")
    return windows, late, taken, slacks


def simulate_top(rx_ports, events, setups, period=64, end=None, strict=False):
    """Run the top's grant logic and every port. rx_ports holds eight word arrays."""
    check_period(period)
    end = len(rx_ports[0]) if end is None else end
    events = sorted(events)
    windows, late, taken, slacks = _grants(events, setups, period, end)
    if strict:
        for pop_at_close, ready_lag in ((True, 0), (False, 1), (True, 2)):
            other = _grants(events, setups, period, end, pop_at_close, ready_lag)
            if [[(w.start, w.length, w.blocks) for w in port] for port in other[0]] != \
                    [[(w.start, w.length, w.blocks) for w in port] for port in windows] or \
                    [len(port) for port in other[1]] != [len(port) for port in late]:
                raise CaseError("grant outcome depends on when the queues free an entry")
        for port, slack in slacks:
            if abs(slack) <= 3:
                raise CaseError(f"port {port}: a run-in starts {slack} cycles from the previous window's end")

    # CTRL and THRESHOLD return to their reset values until the testbench writes them again
    resets = _reset_spans(events)
    configs = [event.cycle for event in events if event.kind == CONFIG]
    results = []
    for port in range(PORTS):
        setup = setups[port]
        port_events = [event for event in events if event.port == port and event.kind in (READY, RANDOM_READY)]
        port_events += [event for event in events if event.kind == RESET_SMP] + windows[port]
        for low, _ in resets:
            port_events += [Event(low, ENABLE, port, value=0), Event(low, THRESHOLD, port, value=THRESHOLD_RESET)]
        for cycle in configs:
            port_events += [Event(cycle, ENABLE, port, value=int(setup.enable)),
                            Event(cycle, THRESHOLD, port, value=setup.threshold)]
        result = simulate_port(rx_ports[port], port_events, setups[port], period, end, port, strict)
        last_reset = max((high for low, high in resets), default=-1)
        result.counts.late = min(sum(1 for cycle, _ in late[port] if cycle >= last_reset), COUNTER_MAX)
        results.append(result)
    return TopResult(results, windows, late, taken)
