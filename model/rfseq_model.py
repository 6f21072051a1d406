import bisect
from dataclasses import dataclass, field

SLOTS = 8
FRAME = 8
LATENCY = 24
INPUT_EDGES = 4 * FRAME
ARM_EDGES = 4
RECORDS = 112
DESCRIPTOR_BASE = 224
HALF_WORDS = {"event": 256, "weight": 256, "wave": 2048}
ID_BASE = 0x52460100


class AmbiguityError(Exception):
    pass


class UnwrittenWord(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def decompress(words):
    """Expand waveform words into a list of (I, Q) samples, starting from zero."""
    samples = []
    i = q = 0
    for word in words:
        shift = (word >> 28) & 0xF
        for i_lsb, q_lsb in ((21, 14), (7, 0)):
            i = sat16(i + signed(word >> i_lsb, 7) * (1 << shift))
            q = sat16(q + signed(word >> q_lsb, 7) * (1 << shift))
            samples.append((i, q))
    return samples


def interpolate(branch, history):
    """One output of a polyphase branch, with history[k] holding x[m-k] as (I, Q)."""
    acc_i = sum(h * x[0] for h, x in zip(branch, history))
    acc_q = sum(h * x[1] for h, x in zip(branch, history))
    return sat16((acc_i + (1 << 10)) >> 11), sat16((acc_q + (1 << 10)) >> 11)


def complex_multiply(a, w):
    a_i, a_q = a
    w_i, w_q = w
    z_i = sat16((a_i * w_i - a_q * w_q + (1 << 14)) >> 15)
    z_q = sat16((a_i * w_q + a_q * w_i + (1 << 14)) >> 15)
    return z_i, z_q


def pack(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def weight_of(word):
    return signed(word, 16), signed(word >> 16, 16)


def gate_edges(length_words, taps):
    return INPUT_EDGES * (2 * length_words + taps - 1)


# host address map

def decode(address, taps):
    """The (kind, index) of a byte address, with kind None where nothing is mapped."""
    word = address & 0xFFFC
    registers = {0x0: "ID", 0x4: "CONTROL", 0x8: "STATUS", 0xC: "ERROR",
                 0x10: "TIME_LOW", 0x14: "TIME_HIGH", 0x1C: "MUTE"}
    if word in registers:
        return registers[word], 0
    if 0x100 <= word < 0x180:
        index = (word - 0x100) >> 2
        if index % 8 < taps:
            return "COEF", (index // 8, index % 8)
    if 0x4000 <= word < 0x4400:
        return "event", (word - 0x4000) >> 2
    if 0x5000 <= word < 0x5400:
        return "weight", (word - 0x5000) >> 2
    if 0x8000 <= word < 0xA000:
        return "wave", (word - 0x8000) >> 2
    return None, None


def address_of(kind, index):
    base = {"event": 0x4000, "weight": 0x5000, "wave": 0x8000}[kind]
    return base + 4 * index


def coef_address(phase, tap):
    return 0x100 + 4 * (8 * phase + tap)


def record_words(start_time, pulse, mask, marker=False, last=False):
    low = start_time & 0xFFFFFFFF
    high = ((start_time >> 32) & 0xFFFF) | (pulse & 0x1F) << 16 | (mask & 0xFF) << 21
    high |= int(bool(marker)) << 29 | int(bool(last)) << 30
    return low, high


def descriptor_word(first_word, length_words):
    assert 1 <= length_words <= 2048
    return (first_word & 0x7FF) | ((length_words - 1) & 0x7FF) << 11


def weight_word(w_i, w_q):
    return (w_q & 0xFFFF) << 16 | (w_i & 0xFFFF)


def wave_word(shift, differences):
    """Differences are I0, Q0, I1 and Q1, each signed 7-bit."""
    word = (shift & 0xF) << 28
    for lsb, value in zip((21, 14, 7, 0), differences):
        assert -64 <= value <= 63
        word |= (value & 0x7F) << lsb
    return word


class Memory:
    """Both halves of the event table, the weight memory and the waveform banks."""

    def __init__(self):
        self.words = {}

    def write(self, half, kind, index, value, strobe=0xF):
        assert 0 <= index < HALF_WORDS[kind]
        old = self.words.get((half, kind, index))
        if strobe != 0xF and old is None:
            raise UnwrittenWord(f"partial write to unwritten {kind}[{index}] of half {half}")
        merged = 0
        for byte in range(4):
            source = value if strobe >> byte & 1 else old
            merged |= source & (0xFF << 8 * byte)
        self.words[(half, kind, index)] = merged

    def read(self, half, kind, index):
        value = self.words.get((half, kind, index))
        if value is None:
            raise UnwrittenWord(f"{kind}[{index}] of half {half} is played but was never written")
        return value


@dataclass
class Fire:
    edge: int
    half: int
    record: int
    start_time: int
    pulse: int
    mask: int
    marker: bool
    last: bool
    first_word: int
    length: int
    weights: list
    samples: list


@dataclass
class Regime:
    start: int
    end: int = None
    fires: list = field(default_factory=list)


@dataclass
class Status:
    active_half: int = 0
    swap_armed: bool = False
    engine_run: bool = False
    time_run: bool = False
    record: int = 0


class Sequencer:
    """Port-level model of rfseq.

    Times are core clock edges, numbered from 1. A value "at edge E" is the
    one sampled at E. Reset pins change between edge E-1 and edge E, and are
    given by E.
    """

    def __init__(self, taps, memory, coefficients):
        self.taps = taps
        self.memory = memory
        self.coefficient_changes = [(0, 0, coefficients)]
        self.mute_changes = [(0, 0)]
        self.actions = []

    # scenario

    def core_reset(self, fall, rise):
        assert rise > fall + 1
        self.actions.append((fall, 0, "core_fall", None))
        self.actions.append((rise, 0, "core_rise", None))

    def both_in_reset(self, edge):
        self.actions.append((edge, 1, "both_reset", None))
        self.mute_changes.append((edge, 0))

    def mute(self, edge, value):
        """MUTE as the stream and gate registers use it from edge on."""
        self.mute_changes.append((edge, value & 0xFF))

    def restart(self, edge, load=False, start=False, value=0):
        assert load or start
        self.actions.append((edge, 2, "restart", (load, start, value)))

    def swap(self, edge):
        self.actions.append((edge, 4, "swap", None))

    def write(self, edge, kind, index, value, strobe=0xF):
        self.actions.append((edge, 3, "write", (kind, index, value, strobe)))

    def coefficients(self, first, last, coefficients):
        """New coefficients used from edge last + 1, either set at edges first to last."""
        assert first <= last and first > self.coefficient_changes[-1][1]
        self.coefficient_changes.append((first, last, coefficients))

    # engine, timebase and swaps

    def _run_engine(self, end):
        actions = sorted(self.actions, key=lambda a: (a[0], a[1]))
        entries = [a[0] + 1 for a in actions if a[2] == "core_fall"]
        cursor = 0
        self.fires = []
        self.late_edges = []
        self.regimes = []
        self.status_changes = [(0, Status())]
        self.time_changes = [(0, False, 0, 0)]

        active = 0
        in_reset = False
        fall_edge = entry_edge = leave_edge = None
        running = False
        anchor = 0
        base_value = 0
        held = 0
        loaded = False
        engine_idle = True
        record = 0
        trigger = None
        next_in_table = False
        swap_armed = False
        regime = None

        def frame_value(edge):
            return base_value + (edge - anchor) // FRAME

        def note_status(edge):
            status = Status(active, swap_armed, not engine_idle, running, record)
            if self.status_changes[-1][1] != status:
                self.status_changes.append((edge, status))

        def take_swap(edge):
            nonlocal active, engine_idle, record, trigger, next_in_table, swap_armed
            active ^= 1
            engine_idle = False
            record = 0
            trigger = edge
            next_in_table = False
            swap_armed = False

        def end_regime(edge):
            nonlocal regime
            if regime is not None:
                regime.end = edge
                self.regimes.append(regime)
                regime = None

        for edge in range(1, end + 1):
            due_actions = []
            while cursor < len(actions) and actions[cursor][0] == edge:
                due_actions.append(actions[cursor][2:])
                cursor += 1

            # core reset
            for kind, _ in due_actions:
                if kind == "core_fall":
                    end_regime(edge - 1)
                    fall_edge, entry_edge = edge, edge + 1
                elif kind == "core_rise":
                    leave_edge = edge + 1
            if in_reset and leave_edge is not None and edge > leave_edge:
                in_reset = False
                fall_edge = entry_edge = leave_edge = None
            settling = fall_edge is not None and edge <= fall_edge + 1

            for kind, _ in due_actions:
                if kind == "both_reset":
                    active = 0

            # sequencer port
            for kind, args in due_actions:
                if kind != "restart":
                    continue
                if in_reset or settling:
                    raise AmbiguityError(f"restart at edge {edge} during a core reset")
                if running and (edge - anchor) % FRAME == 0:
                    raise AmbiguityError(f"restart at edge {edge} falls on a frame boundary of the running timebase")
                load, start, value = args
                if load:
                    held = value
                    loaded = True
                elif not loaded:
                    raise AmbiguityError(f"seq_start at edge {edge} with the timebase never loaded")
                elif running:
                    held = frame_value(edge) + 1
                running = start
                base_value = held
                anchor = edge
                end_regime(edge)
                regime = Regime(start=edge)
                self.time_changes.append((edge, running, base_value, anchor))

            # compare at the frame boundary, whose outcome stands through a core reset entered at that edge
            armed = not next_in_table or edge - trigger >= ARM_EDGES - 1
            if running and not in_reset and (edge - anchor) % FRAME == 0 and not engine_idle and armed:
                value = frame_value(edge)
                low = self.memory.read(active, "event", 2 * record)
                high = self.memory.read(active, "event", 2 * record + 1)
                start_time = low | (high & 0xFFFF) << 32
                if start_time <= value:
                    if not next_in_table and edge - trigger < FRAME:
                        raise AmbiguityError(
                            f"record {record} decided at edge {edge}, {edge - trigger} edges after it was armed")
                    last = bool(high >> 30 & 1) or record == RECORDS - 1
                    if start_time == value:
                        fire = self._fire(edge, active, record, start_time, high)
                        self.fires.append(fire)
                        if regime is not None:
                            regime.fires.append(fire)
                    else:
                        self.late_edges.append(edge)
                    if last and swap_armed:
                        # the swap is taken a few edges after the boundary, and a core reset cancels it until then
                        if any(edge <= entry <= edge + ARM_EDGES - 1 for entry in entries):
                            raise AmbiguityError(f"swap at the boundary at edge {edge} meets a core reset")
                        take_swap(edge)
                    elif last:
                        engine_idle = True
                        record = 0
                    else:
                        record += 1
                        trigger = edge
                        next_in_table = True

            if edge == entry_edge:
                in_reset = True
                running = False
                held = base_value = 0
                loaded = False
                engine_idle = True
                record = 0
                swap_armed = False
                self.time_changes.append((edge, False, 0, anchor))

            # host side
            for kind, args in due_actions:
                if kind == "swap" and not (in_reset or settling):
                    if engine_idle:
                        take_swap(edge)
                    else:
                        swap_armed = True
                elif kind == "swap":
                    raise AmbiguityError(f"swap at edge {edge} during a core reset")
                elif kind == "write":
                    kind_, index, value, strobe = args
                    self.memory.write(active ^ 1, kind_, index, value, strobe)
            note_status(edge)

        end_regime(end)

    def _fire(self, edge, half, record, start_time, high):
        pulse = high >> 16 & 0x1F
        mask = high >> 21 & 0xFF
        descriptor = self.memory.read(half, "event", DESCRIPTOR_BASE + pulse)
        first_word = descriptor & 0x7FF
        length = (descriptor >> 11 & 0x7FF) + 1
        weights = []
        samples = []
        if mask:
            weights = [weight_of(self.memory.read(half, "weight", 8 * pulse + c)) for c in range(SLOTS)]
            words = [self.memory.read(half, "wave", (first_word + j) % 2048) for j in range(length)]
            samples = decompress(words)
        return Fire(edge, half, record, start_time, pulse, mask, bool(high >> 29 & 1),
                    bool(high >> 30 & 1), first_word, length, weights, samples)

    # outputs

    def _coefficients_at(self, edge):
        """The coefficient set used at edge, and the other set where either is allowed."""
        index = bisect.bisect_right([c[1] for c in self.coefficient_changes], edge - 1) - 1
        current = self.coefficient_changes[index][2]
        if index + 1 < len(self.coefficient_changes):
            first, last, newer = self.coefficient_changes[index + 1]
            if first <= edge <= last:
                return current, newer
        return current, None

    def _muted(self, edge):
        """MUTE bits of the samples sampled at edge, which were registered at the edge before."""
        n = bisect.bisect_left(self._mute_edges, edge) - 1
        return self._mute_values[n]

    def _channel_inputs(self, regime, channel):
        events = [f for f in regime.fires if f.mask >> channel & 1]
        inputs = []
        for n, fire in enumerate(events):
            start = fire.edge + LATENCY + channel
            stop = events[n + 1].edge + LATENCY + channel if n + 1 < len(events) else regime.end + 1
            stop = min(stop, regime.end + 1)
            weight = fire.weights[channel]
            m = 0
            while start + INPUT_EDGES * m < stop:
                x = fire.samples[m] if m < len(fire.samples) else (0, 0)
                inputs.append((start + INPUT_EDGES * m, x, weight))
                m += 1
        return events, inputs

    def run(self, end):
        """Expected ports at edges 1 to end: a list of (tvalid, tid, tdata, unblank, marker, alt_tdata)."""
        self._run_engine(end)
        changes = sorted(self.mute_changes, key=lambda change: change[0])
        self._mute_edges = [change[0] for change in changes]
        self._mute_values = [change[1] for change in changes]
        trace = [(0, 0, 0, 0, 0, None)] * (end + 1)
        self.probes = []
        for regime in self.regimes:
            channels = []
            for c in range(SLOTS):
                events, inputs = self._channel_inputs(regime, c)
                channels.append((events, [e.edge + LATENCY + c for e in events], inputs, [i[0] for i in inputs]))
                for n, fire in enumerate(events):
                    start = fire.edge + LATENCY + c
                    if start > regime.end:
                        break
                    if n == 0 or start > events[n - 1].edge + LATENCY + c + gate_edges(events[n - 1].length, self.taps):
                        # a channel muted at its first sample shows no gate rise to measure
                        if not self._muted(start) >> c & 1:
                            self.probes.append((fire.edge, c, regime.start))
            markers = [f.edge + LATENCY for f in regime.fires if f.marker]
            for edge in range(regime.start + 1, regime.end + 1):
                gates = 0
                for c in range(SLOTS):
                    events, starts, _, _ = channels[c]
                    n = bisect.bisect_right(starts, edge) - 1
                    if n >= 0 and edge < starts[n] + gate_edges(events[n].length, self.taps):
                        # a gate follows MUTE only at the channel's own slot
                        slot = edge - (edge - regime.start - c) % SLOTS
                        if not self._muted(slot) >> c & 1:
                            gates |= 1 << c
                marker = int(any(m <= edge < m + FRAME for m in markers))
                if edge < regime.start + LATENCY:
                    trace[edge] = (0, 0, 0, gates, marker, None)
                    continue
                c = (edge - regime.start) % SLOTS
                _, _, inputs, input_edges = channels[c]
                n = bisect.bisect_right(input_edges, edge) - 1
                if n < 0 or self._muted(edge) >> c & 1:
                    trace[edge] = (1, c, 0, gates, marker, None)
                    continue
                phase = (edge - input_edges[n]) // FRAME
                assert 0 <= phase < 4
                history = [inputs[n - k][1] if n - k >= 0 else (0, 0) for k in range(self.taps)]
                weight = inputs[n][2]
                coefs, other = self._coefficients_at(edge)
                data = pack(complex_multiply(interpolate(coefs[phase], history), weight))
                alt = None
                if other is not None:
                    alt = pack(complex_multiply(interpolate(other[phase], history), weight))
                    if alt == data:
                        alt = None
                trace[edge] = (1, c, data, gates, marker, alt)
        self._check_probes(trace)
        return trace

    def _check_probes(self, trace):
        """Every probe must see its channel's first gate rise after the fire at the first sample."""
        for fire, c, _ in self.probes:
            rises = [edge for edge in range(max(fire, 1), min(fire + c + 64, len(trace) - 1) + 1)
                     if trace[edge][3] >> c & 1 and not trace[edge - 1][3] >> c & 1]
            if not rises or rises[0] != fire + LATENCY + c:
                raise AmbiguityError(f"channel {c} of the fire at edge {fire} shows no gate rise at its first sample")

    # register checks

    def status_at(self, edge):
        keys = [s[0] for s in self.status_changes]
        return self.status_changes[bisect.bisect_right(keys, edge) - 1][1]

    def time_at(self, edge):
        """Timebase value of the frame that holds edge."""
        keys = [t[0] for t in self.time_changes]
        n = bisect.bisect_right(keys, edge) - 1
        if n < 0:
            return 0
        _, running, base, anchor = self.time_changes[n]
        return base + (edge - anchor) // FRAME if running else base

    def late_between(self, first, last):
        return any(first <= e <= last for e in self.late_edges)
