# =============================================================================
# echo_model.py : reference model of the echo synthesizer
# =============================================================================

import heapq
import itertools
from dataclasses import dataclass

# ---- Constants ---------------------------------------------------------------

LATENCY     = 10
TARGETS     = 32
QUEUE_DEPTH = 16
WINDOW      = 16
EXPIRY      = 6
WALK_LIMIT  = 96
TAKE_LIMIT  = 16
COUNTER_MAX = 0xFFFF
SAMPLE_MIN  = -(1 << 23)
SAMPLE_MAX  = (1 << 23) - 1

CONTROL         = 0x0000
STATUS          = 0x0001
CODE_LENGTH     = 0x0002
TEMPLATE_LENGTH = 0x0003
TARGET_ENABLE   = 0x0004
QUEUE_FULL      = 0x0005
WALK_MAX        = 0x0006
PULSE_DROPS     = 0x0008
LATE_DROPS      = 0x0009
BUSY_DROPS      = 0x000A
ACCESS_REFUSED  = 0x000B
ECHO_STARTS     = 0x000C
TARGET_FREQ     = 0x0100
TARGET_PHASE    = 0x0120
TABLE           = 0x1000
CODE            = 0x1080
TEMPLATE        = 0x2000
OSCILLATOR      = 0x3000

COUNTER_ADDRESS = {
    PULSE_DROPS: "PULSE_DROPS",
    LATE_DROPS: "LATE_DROPS",
    BUSY_DROPS: "BUSY_DROPS",
    ACCESS_REFUSED: "ACCESS_REFUSED",
    ECHO_STARTS: "ECHO_STARTS",
}
MERGE_COUNTERS = ("LATE_DROPS", "BUSY_DROPS", "ECHO_STARTS")


class Ambiguous(Exception):
    """The specification leaves the outcome of a scenario open."""


# ---- Arithmetic --------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def template_word(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def oscillator_word(cosine, sine):
    return ((cosine & 0xFFFF) << 16) | (sine & 0xFFFF)


def rotate(i, q, cosine, sine):
    return (i * cosine - q * sine) >> 8, (i * sine + q * cosine) >> 8


def scale(ri, rq, gain):
    return (ri * gain) >> 12, (rq * gain) >> 12


def oscillator_indices(length, start_phase, frequency):
    phase = (start_phase & 0xFFFF) << 8
    for _ in range(length):
        yield (phase >> 16) & 0xFF
        phase = (phase + frequency) & 0xFFFFFF


def echo_samples(template, oscillator, length, start_phase, frequency, gain):
    """One lane's (gi, gq) for template samples 0 to length - 1."""
    samples = []
    indices = oscillator_indices(length, start_phase, frequency)
    for k, index in enumerate(indices):
        i = signed(template[k] >> 12, 12)
        q = signed(template[k], 12)
        cosine = signed(oscillator[index] >> 16, 16)
        sine = signed(oscillator[index], 16)
        samples.append(scale(*rotate(i, q, cosine, sine), gain))
    return samples


def code_value(table, number, code_length):
    index = number % code_length
    word = table[0x80 + index // 2]
    return (word >> 16) & 0xFFFF if index & 1 else word & 0xFFFF


def near(value32, reference):
    """Place a 32-bit time on the sample time line next to reference."""
    base = reference - (reference & 0xFFFFFFFF) + (value32 & 0xFFFFFFFF)
    return min((base - (1 << 32), base, base + (1 << 32)), key=lambda c: abs(c - reference))


def sum_lanes(contributions):
    stream = {}
    for time, (gi, gq) in contributions:
        i, q = stream.get(time, (0, 0))
        stream[time] = (i + gi, q + gq)
    return {time: (saturate(i), saturate(q)) for time, (i, q) in sorted(stream.items())}


# ---- Records -----------------------------------------------------------------

@dataclass
class Entry:
    target: int
    due: int
    start_phase: int
    gain: int
    append_lo: int
    append_hi: int
    sequence: int
    walk: int


@dataclass
class Echo:
    target: int
    due: int
    start_phase: int
    gain: int
    frequency: int
    length: int
    launch: int
    contents: int
    cut: int = None


@dataclass(frozen=True)
class Variant:
    late: bool
    loop_phase: int
    free_delay: int
    window: int
    load_delay: int


# A lane is busy up to its last template read and free in the next cycle
# (specification, section 3.5), so the free delay is not left open.
VARIANTS = [Variant(*values) for values in itertools.product(
    (False, True), (0, 1), (0,), (WINDOW,), (2, 5))]


# ---- Merge and lanes, one variant ----------------------------------------------

class MergeState:
    """Queues, heads and lanes under one choice of the timing the spec leaves open."""

    def __init__(self, variant, lanes):
        self.variant = variant
        self.lanes = lanes
        self.time = None
        self.entries = []
        self.queues = [[] for _ in range(TARGETS)]
        self.ready = [None] * TARGETS
        self.lane_end = [None] * lanes
        self.echoes = []
        self.counters = dict.fromkeys(MERGE_COUNTERS, 0)
        self.queue_full = 0
        self.late = []
        self.busy = []
        self.discarded = []
        self.clears = []
        self.points = []
        self.history = [(-1 << 70, dict(self.counters), 0)]

    def append_time(self, entry):
        return entry.append_hi if self.variant.late else entry.append_lo

    def change_time(self, window):
        return window[1] if self.variant.late else window[0]

    def add(self, entry):
        self.entries.append(entry)
        self.entries.sort(key=lambda e: (self.append_time(e), e.sequence))
        self._entry_points(entry)

    def clear(self, window, counters):
        time = self.change_time(window)
        if self.time is not None and time <= self.time:
            self._cut(time, counters)
            self.record()
            return
        self.clears.append((time, counters))
        self.clears.sort(key=lambda c: c[0])
        self._schedule(time)

    def _busy(self, lane, time):
        end = self.lane_end[lane]
        return end is not None and time <= end + self.variant.free_delay

    def _cut(self, time, counters):
        for queue in self.queues:
            queue.clear()
        self.ready = [None] * TARGETS
        for echo in self.echoes:
            if echo.launch < time <= echo.due:
                raise Ambiguous(f"echo of target {echo.target} launched but not started at {time}")
            if echo.launch < time and echo.due + echo.length > time and echo.cut is None:
                echo.cut = time
        self.lane_end = [None] * self.lanes
        self.entries = [e for e in self.entries if self.append_time(e) >= time]
        if counters:
            self.counters = dict.fromkeys(MERGE_COUNTERS, 0)
            self.queue_full = 0

    def _schedule(self, time):
        if self.time is None or time > self.time:
            heapq.heappush(self.points, time)

    def _entry_points(self, entry):
        start = self.append_time(entry)
        for time in range(start, start + self.variant.load_delay + 2):
            self._schedule(time)
        for time in range(entry.due - WINDOW - 2, entry.due + 1):
            self._schedule(time)

    def advance(self, limit, launch_values):
        while self.points and self.points[0] <= limit:
            time = heapq.heappop(self.points)
            if self.time is not None and time <= self.time:
                continue
            self._step(time, launch_values)
            self.record()
        self.time = limit if self.time is None else max(self.time, limit)

    def _step(self, time, launch_values):
        self.time = time
        while self.clears and self.clears[0][0] <= time:
            _, counters = self.clears.pop(0)
            self._cut(time, counters)

        while self.entries and self.append_time(self.entries[0]) <= time:
            entry = self.entries.pop(0)
            queue = self.queues[entry.target]
            if len(queue) >= QUEUE_DEPTH:
                self.queue_full |= 1 << entry.target
                self.discarded.append(entry)
                continue
            queue.append(entry)
            if len(queue) == 1:
                self.ready[entry.target] = time + self.variant.load_delay
                self._schedule(self.ready[entry.target])

        all_busy = all(self._busy(lane, time) for lane in range(self.lanes))
        for t in range(TARGETS):
            queue = self.queues[t]
            if queue and self.ready[t] is not None and self.ready[t] <= time:
                if queue[0].due - time < EXPIRY:
                    head = queue.pop(0)
                    if all_busy:
                        self.counters["BUSY_DROPS"] += 1
                        self.busy.append(head)
                    else:
                        self.counters["LATE_DROPS"] += 1
                        self.late.append(head)
                    self.ready[t] = time + self.variant.load_delay if queue else None
                    if queue:
                        self._schedule(self.ready[t])

        if (time + self.variant.loop_phase) % 2:
            return
        candidates = [self.queues[t][0] for t in range(TARGETS)
                      if self.queues[t] and self.ready[t] is not None and self.ready[t] <= time
                      and EXPIRY <= self.queues[t][0].due - time <= self.variant.window]
        if not candidates:
            return
        free = [lane for lane in range(self.lanes) if not self._busy(lane, time)]
        if not free:
            return
        head = min(candidates, key=lambda e: (e.due, e.target))
        length, frequency, contents = launch_values(head.target, time, self.variant)
        self.lane_end[free[0]] = head.due + length - 1
        self.queues[head.target].pop(0)
        self.ready[head.target] = time + self.variant.load_delay if self.queues[head.target] else None
        if self.queues[head.target]:
            self._schedule(self.ready[head.target])
        self.counters["ECHO_STARTS"] += 1
        self.echoes.append(Echo(target=head.target, due=head.due, start_phase=head.start_phase,
                                gain=head.gain, frequency=frequency, length=length, launch=time,
                                contents=contents))

    def record(self):
        last = self.history[-1]
        if last[1] != self.counters or last[2] != self.queue_full:
            self.history.append((self.time, dict(self.counters), self.queue_full))

    def changes(self, lo, hi, name):
        """Value of a counter (or queue_full) at lo, and whether it changes up to hi."""
        def value(entry):
            return entry[2] if name == "queue_full" else entry[1][name]
        at_lo = value([h for h in self.history if h[0] <= lo][-1])
        changed = any(value(h) != at_lo for h in self.history if lo < h[0] <= hi)
        return at_lo, changed

    def summary(self):
        return (
            sorted((e.target, e.due, e.start_phase, e.gain, e.frequency, e.length, e.contents)
                   for e in self.echoes),
            tuple(sorted(self.counters.items())), self.queue_full,
            sorted(e.sequence for e in self.late),
            sorted(e.sequence for e in self.busy),
            sorted(e.sequence for e in self.discarded),
        )


# ---- Block model -------------------------------------------------------------

class EchoModel:
    """Outcome of a scenario on the bench's sample time line.

    Calls come in time order. Pulse events and time base loads happen in exact
    port cycles. A ring access lands somewhere in a window of sample times, and
    the model refuses (Ambiguous) any scenario whose outcome depends on where
    in its window an access lands, or on timing that the specification leaves
    to the implementation (walk speed, selection phase, head loading).
    """

    def __init__(self, lanes):
        self.lanes = lanes
        self.states = [MergeState(v, lanes) for v in VARIANTS]
        self.table = [0] * 256
        self.template = [0] * 512
        self.oscillator = [0] * 256
        self.contents = []
        self.sequence = 0
        self.walk_count = 0
        self.now = 0
        self.cut_walks = []
        self._reset_registers()

    def _reset_registers(self):
        self.armed = False
        self.arm_window = None
        self.disarm_window = None
        self.time_loaded = False
        self.code_length = 1
        self.template_length = 512
        self.enable = 0
        self.frequency = [0] * TARGETS
        self.phase = [0] * TARGETS
        self.phase_unknown = set()
        self.counters = {"PULSE_DROPS": 0, "ACCESS_REFUSED": 0}
        self.walks = []
        self.write_windows = []
        self.pulse_times = []
        self.frequency_history = [[((-1 << 70, -1 << 70), 0)] for _ in range(TARGETS)]
        self.length_history = [((-1 << 70, -1 << 70), 512)]
        self.walk_lengths = []

    # ---- Time -----------------------------------------------------------------

    def at(self, time):
        self.now = max(self.now, time)

    def _window(self, lo, hi):
        lo = self.now if lo is None else lo
        hi = lo if hi is None else hi
        return lo, hi

    def _launch_values(self, target, time, variant):
        def pick(history, what):
            value = history[0][1]
            for (lo, hi), new in history[1:]:
                moment = hi if variant.late else lo
                if moment < time:
                    value = new
                if lo <= time <= hi:
                    raise Ambiguous(f"{what} changes near a launch at {time}")
            return value
        length = pick(self.length_history, "template length")
        frequency = pick(self.frequency_history[target], f"frequency of target {target}")
        contents = max(i for i, (start, _, _) in enumerate(self.contents) if start <= time)
        return length, frequency, contents

    def advance(self, time):
        for state in self.states:
            state.advance(time, self._launch_values)

    def settled(self, lo, hi):
        """Merge state at hi, the same in every variant."""
        self.advance(hi)
        first = self.states[0].summary()
        if any(s.summary() != first for s in self.states):
            raise Ambiguous(f"variants differ at {hi}")
        return self.states[0]

    def stable(self, lo, hi, name):
        """A counter (or queue_full) that no variant changes between lo and hi."""
        self.advance(hi)
        values = set()
        for state in self.states:
            value, changed = state.changes(lo, hi, name)
            if changed:
                raise Ambiguous(f"{name} changes between {lo} and {hi}")
            values.add(value)
        if len(values) > 1:
            raise Ambiguous(f"variants differ on {name} at {lo}")
        return values.pop()

    def _set(self, name, value, time):
        """Change a counter (or queue_full) from time on, in every variant."""
        for state in self.states:
            if name == "queue_full":
                state.queue_full = value(state.queue_full)
            else:
                state.counters[name] = value(state.counters[name])
            history = []
            for when, counters, queue_full in state.history:
                if when >= time:
                    counters = dict(counters)
                    if name == "queue_full":
                        queue_full = value(queue_full)
                    else:
                        counters[name] = value(counters[name])
                history.append((when, counters, queue_full))
            before = [h for h in history if h[0] < time]
            after = [h for h in history if h[0] >= time]
            changed = dict(before[-1][1]), before[-1][2]
            if name == "queue_full":
                changed = changed[0], value(changed[1])
            else:
                changed[0][name] = value(changed[0][name])
            state.history = before + [(time, *changed)] + after

    # ---- Ring accesses ----------------------------------------------------------

    def _touches_walk(self, address):
        return (TABLE <= address < TABLE + 256
                or TARGET_FREQ <= address < TARGET_PHASE + TARGETS
                or address in (TARGET_ENABLE, CODE_LENGTH))

    def _check_walks(self, address, lo, hi, record=False):
        if not self._touches_walk(address):
            return
        if record:
            self.write_windows.append((lo, hi + 1))
        for walk in self.walks:
            if walk["take_lo"] <= hi and lo <= walk["end_hi"]:
                raise Ambiguous(f"access to {address:#06x} at {lo}..{hi} meets a walk")

    def write(self, address, data, lo=None, hi=None):
        lo, hi = self._window(lo, hi)
        data &= 0xFFFFFFFF
        self._check_walks(address, lo, hi, record=True)
        if address == CONTROL:
            raise ValueError("CONTROL goes through arm() and disarm()")
        elif address == CODE_LENGTH:
            self.code_length = (data & 0xFF) + 1
        elif address == TEMPLATE_LENGTH:
            self.template_length = (data & 0x1FF) + 1
            self.length_history.append(((lo, hi), self.template_length))
        elif address == TARGET_ENABLE:
            self.enable = data
        elif address == QUEUE_FULL:
            self.stable(lo, hi, "queue_full")
            self._set("queue_full", lambda value: value & ~data, lo)
        elif address == WALK_MAX:
            self.walk_lengths = []
        elif address in COUNTER_ADDRESS:
            name = COUNTER_ADDRESS[address]
            if name in MERGE_COUNTERS:
                self.stable(lo, hi, name)
                self._set(name, lambda value: 0, lo)
            else:
                self._check_pulses(lo, hi)
                self.counters[name] = 0
        elif TARGET_FREQ <= address < TARGET_FREQ + TARGETS:
            t = address - TARGET_FREQ
            self.frequency[t] = data & 0xFFFFFF
            self.frequency_history[t].append(((lo, hi), self.frequency[t]))
        elif TARGET_PHASE <= address < TARGET_PHASE + TARGETS:
            t = address - TARGET_PHASE
            self.phase[t] = data & 0xFFFF
            self.phase_unknown.discard(t)
        elif TABLE <= address < TABLE + 256:
            self.table[address - TABLE] = data
        elif TEMPLATE <= address < TEMPLATE + 512:
            if self._refused(lo, hi):
                self.counters["ACCESS_REFUSED"] += 1
            else:
                self.template[address - TEMPLATE] = data & 0xFFFFFF
        elif OSCILLATOR <= address < OSCILLATOR + 256:
            if self._refused(lo, hi):
                self.counters["ACCESS_REFUSED"] += 1
            else:
                self.oscillator[address - OSCILLATOR] = data

    def _refused(self, lo, hi):
        if self.armed:
            return True
        self.advance(hi)
        for state in self.states:
            if any(e.cut is None and e.due + e.length > lo for e in state.echoes):
                raise Ambiguous("memory access while a lane may be busy")
        return False

    def read(self, address, lo=None, hi=None):
        """Value a ring read returns, or None where the spec leaves it open."""
        lo, hi = self._window(lo, hi)
        self._check_walks(address, lo, hi)
        if address == CONTROL:
            return 1 if self.armed else 0
        if address == STATUS:
            self.advance(hi)
            busy = any(e.cut is None and e.launch <= hi + WINDOW and e.due + e.length > lo - 4
                       for state in self.states for e in state.echoes)
            pending = any(any(state.queues) or state.entries for state in self.states)
            walking = any(w["take_lo"] <= hi and lo <= w["end_hi"] for w in self.walks)
            if busy or pending or walking:
                return None
            return (1 if self.armed else 0) | (2 if self.time_loaded else 0)
        if address == CODE_LENGTH:
            return self.code_length - 1
        if address == TEMPLATE_LENGTH:
            return self.template_length - 1
        if address == TARGET_ENABLE:
            return self.enable
        if address == QUEUE_FULL:
            return self.stable(lo, hi, "queue_full")
        if address == WALK_MAX:
            return None
        if address in COUNTER_ADDRESS:
            name = COUNTER_ADDRESS[address]
            if name in MERGE_COUNTERS:
                value = self.stable(lo, hi, name)
            else:
                if name == "PULSE_DROPS":
                    self._check_pulses(lo, hi)
                value = self.counters[name]
            return min(value, COUNTER_MAX)
        if TARGET_FREQ <= address < TARGET_FREQ + TARGETS:
            return self.frequency[address - TARGET_FREQ]
        if TARGET_PHASE <= address < TARGET_PHASE + TARGETS:
            t = address - TARGET_PHASE
            return None if t in self.phase_unknown else self.phase[t]
        if TABLE <= address < TABLE + 256:
            return self.table[address - TABLE]
        if TEMPLATE <= address < TEMPLATE + 512:
            if self._refused(lo, hi):
                self.counters["ACCESS_REFUSED"] += 1
                return 0
            return self.template[address - TEMPLATE]
        if OSCILLATOR <= address < OSCILLATOR + 256:
            if self._refused(lo, hi):
                self.counters["ACCESS_REFUSED"] += 1
                return 0
            return self.oscillator[address - OSCILLATOR]
        return 0

    def _check_pulses(self, lo, hi):
        if any(lo <= time <= hi + 1 for time in self.pulse_times):
            raise Ambiguous(f"pulse event during an access to PULSE_DROPS at {lo}..{hi}")

    def counter_values(self, lo=None, hi=None):
        lo, hi = self._window(lo, hi)
        return {name: self.read(address, lo, hi) for address, name in COUNTER_ADDRESS.items()}

    # ---- Arming -----------------------------------------------------------------

    def arm(self, lo=None, hi=None):
        lo, hi = self._window(lo, hi)
        if self.armed:
            raise ValueError("already armed")
        self.armed = True
        self.arm_window = (lo, hi)
        self.contents.append((lo, list(self.template), list(self.oscillator)))

    def disarm(self, lo=None, hi=None):
        """Clear everything in flight. Returns the walks that the disarm may cut."""
        lo, hi = self._window(lo, hi)
        self.advance(lo)
        self.armed = False
        self.disarm_window = (lo, hi)
        cut = []
        for walk in self.walks:
            if walk["end_hi"] < lo:
                continue
            if walk["take_lo"] > hi:
                for t, step in walk["steps"].items():
                    self.phase[t] = (self.phase[t] - step) & 0xFFFF
            else:
                cut.append(walk)
                self.phase_unknown.update(walk["steps"])
            for state in self.states:
                state.entries = [e for e in state.entries if e.walk != walk["index"]]
        if len(cut) > 1:
            raise Ambiguous("a disarm meets more than one walk")
        for state in self.states:
            state.clear((lo, hi), counters=False)
        self.walks = [w for w in self.walks if w["end_hi"] < lo]
        self.cut_walks.extend(cut)
        return cut

    def core_reset(self, lo=None, hi=None):
        lo, hi = self._window(lo, hi)
        self.advance(lo)
        for state in self.states:
            state.clear((lo, hi), counters=True)
        for walk in self.walks:
            if walk["end_hi"] >= lo:
                for state in self.states:
                    state.entries = [e for e in state.entries if e.walk != walk["index"]]
        self._reset_registers()

    # ---- Pulse port -------------------------------------------------------------

    def load(self, time):
        self.at(time)
        if not self.armed:
            self.time_loaded = True
            return True
        return False

    def pulse(self, port_cycle, pulse_time, number):
        """Pulse event in the port cycle whose sample time is port_cycle."""
        if self.pulse_times and port_cycle <= self.pulse_times[-1]:
            raise ValueError(f"event at {port_cycle} comes before an earlier one")
        self.at(port_cycle)
        self.pulse_times.append(port_cycle)
        if not self.armed:
            if self.disarm_window and port_cycle <= self.disarm_window[1] + 1:
                raise Ambiguous("pulse next to a disarm")
            return "ignored"
        if port_cycle <= self.arm_window[1] + 1:
            raise Ambiguous("pulse next to the arm write")
        if not self.time_loaded:
            self.counters["PULSE_DROPS"] += 1
            return "dropped"

        waiting = [w for w in self.walks if w["take_hi"] >= port_cycle]
        if any(w["take_lo"] <= port_cycle + 1 for w in waiting):
            raise Ambiguous(f"event at {port_cycle} meets the take of another")
        if len(waiting) >= 2:
            self.counters["PULSE_DROPS"] += 1
            return "dropped"

        if any(state.time is not None and state.time > port_cycle for state in self.states):
            raise Ambiguous(f"event at {port_cycle} comes after an access that the model already placed later")
        take_lo, take_hi = port_cycle + 1, port_cycle + TAKE_LIMIT
        if self.walks:
            take_lo = max(take_lo, self.walks[-1]["end_lo"] + 1)
            take_hi = max(take_hi, self.walks[-1]["end_hi"] + TAKE_LIMIT)
        targets = [t for t in range(TARGETS) if (self.enable >> t) & 1]
        walk = {
            "index": self.walk_count, "port_cycle": port_cycle, "targets": targets,
            "take_lo": take_lo, "take_hi": take_hi,
            "end_lo": take_lo + max(len(targets), 1) - 1, "end_hi": take_hi + WALK_LIMIT - 1,
            "steps": {}, "before": {},
        }
        self.walk_count += 1
        for lo, hi in self.write_windows:
            if lo <= walk["end_hi"] and walk["take_lo"] <= hi:
                raise Ambiguous(f"walk of the event at {port_cycle} meets a ring write")
        self.walks.append(walk)

        pulse_ext = near(pulse_time, port_cycle)
        code = code_value(self.table, number, self.code_length)
        for t in targets:
            delay = self.table[2 * t] & 0xFFFFFF
            info = self.table[2 * t + 1]
            step = (info >> 16) & 0xFFFF
            due = pulse_ext + delay
            if not (due <= port_cycle or due >= walk["end_hi"] + WINDOW + 1):
                raise Ambiguous(f"target {t} due {due - port_cycle} after its event")
            if t in self.phase_unknown:
                raise Ambiguous(f"phase of target {t} unknown at a walk")
            entry = Entry(target=t, due=due, start_phase=(self.phase[t] + code) & 0xFFFF,
                          gain=info & 0xFFFF, append_lo=take_lo + 1, append_hi=walk["end_hi"],
                          sequence=self.sequence, walk=walk["index"])
            self.sequence += 1
            for state in self.states:
                state.add(entry)
            walk["before"][t] = self.phase[t]
            walk["steps"][t] = step
            self.phase[t] = (self.phase[t] + step) & 0xFFFF
        return "accepted"

    # ---- Results ----------------------------------------------------------------

    def finish(self, end):
        """Advance to end and return (stream, echoes, counters, queue_full).

        Echoes cut by a disarm or reset keep their samples up to the latest
        moment the cut can come, since the bench stops comparing where
        sample_valid falls.
        """
        self.settled(end, end)
        state = next(s for s in self.states if s.variant.late)
        contributions = []
        for echo in state.echoes:
            _, template, oscillator = self.contents[echo.contents]
            samples = echo_samples(template, oscillator, echo.length, echo.start_phase,
                                   echo.frequency, echo.gain)
            for k, sample in enumerate(samples):
                if echo.cut is not None and echo.due + k >= echo.cut:
                    break
                contributions.append((echo.due + LATENCY + k, sample))
        echoes = sorted(state.echoes, key=lambda e: (e.due, e.target))
        return sum_lanes(contributions), echoes, self.counter_values(end, end), state.queue_full
