# Regulation reference model

from dataclasses import dataclass, field

SUBWINDOW_CYCLES = 256
WINDOW_SUBWINDOWS = 8
WINDOW_CYCLES = SUBWINDOW_CYCLES * WINDOW_SUBWINDOWS
ID_VALUE = 0x52510A00

# Register addresses
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x001
ADDRESS_STATUS = 0x002
ADDRESS_SUBWINDOW = 0x003
ADDRESS_GEOMETRY = 0x004
MASTER_BASE = 0x100
WORD_MODE = 0
WORD_TARGET = 1
WORD_LATENCY = 2
WORD_GAIN = 3
WORD_QUANT = 4
WORD_STATIC = 5
WORD_OUTPUT = 8
WORD_INTEGRATOR = 9
WORD_WINDOW_BEATS = 10
WORD_WINDOW_COUNT = 11
WORD_WINDOW_LATENCY = 12
FRAME_BASE = 0x020
FRAME_WORD_CONTROL = 0
FRAME_WORD_TARGET = 1
FRAME_WORD_PERIOD = 2
FRAME_WORD_EXPECTED = 3
FRAME_WORD_SERVED = 4
FRAME_TRACKERS = 4

# Accumulator and window widths
SUB_BITS = {"beats": 10, "requests": 9, "completions": 9, "latency": 20}
SUM_BITS = {"beats": 13, "requests": 12, "completions": 12, "latency": 23}
LATENCY_CYCLES_MAX = (1 << 12) - 1

# Frame tracker widths
FRAME_COUNT_MAX = (1 << 20) - 1
FRAME_PERIOD_MAX = (1 << 25) - 1


def slot_cycles(masters):
    return SUBWINDOW_CYCLES // masters


def close_phase(master, masters):
    return master * slot_cycles(masters)


def master_address(master, word):
    return MASTER_BASE + 16 * master + word


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate_s16(value):
    return clamp(value, -32768, 32767)


def saturate_s15(value):
    return clamp(value, -16384, 16383)


def frame_address(tracker, word):
    return FRAME_BASE + 8 * tracker + word


def frame_expected(frame_target, frame_period, cycles):
    """FRAME_EXPECTED in the cycle that lies the given number of cycles after the frame start."""
    if cycles < 1:
        return 0
    return min(frame_target, frame_target * (cycles - 1) // frame_period)


@dataclass
class Settings:
    frame: int = 0
    frame_select: int = 0
    override: int = 0
    latency_enable: int = 0
    target: int = 0
    latency_target: int = 0
    latency_shift: int = 0
    gain_mult: int = 0
    gain_shift: int = 0
    urgency_base: int = 0
    urgency_shift: int = 8
    limit_base: int = 32
    limit_shift: int = 8
    static_urgency: int = 0
    static_limit: int = 32

    def words(self):
        """Register words of the per-master block, by word index."""
        return {
            WORD_MODE: self.frame | (self.frame_select << 1) | (self.override << 3) | (self.latency_enable << 4),
            WORD_TARGET: self.target,
            WORD_LATENCY: self.latency_target | (self.latency_shift << 16),
            WORD_GAIN: self.gain_mult | (self.gain_shift << 8),
            WORD_QUANT: (self.urgency_base | (self.urgency_shift << 8)
                         | (self.limit_base << 16) | (self.limit_shift << 24)),
            WORD_STATIC: self.static_urgency | (self.static_limit << 8),
        }

    def check(self):
        limits = {"frame": 1, "frame_select": 3, "override": 1, "latency_enable": 1,
                  "target": 8191, "latency_target": 1023, "latency_shift": 15,
                  "gain_mult": 15, "gain_shift": 15, "urgency_base": 15, "urgency_shift": 15,
                  "limit_base": 63, "limit_shift": 15, "static_urgency": 15, "static_limit": 63}
        for name, high in limits.items():
            value = getattr(self, name)
            assert 0 <= value <= high, f"{name} = {value} out of range"


RESET_SETTINGS = Settings()


@dataclass
class Entry:
    beats: int = 0
    requests: int = 0
    completions: int = 0
    latency: int = 0

    @classmethod
    def from_traffic(cls, reads, writes, latency_cycles):
        """Two-beat reads and writes, each read completing with the given latency."""
        latency_cycles = min(latency_cycles, LATENCY_CYCLES_MAX)
        return cls(2 * (reads + writes), reads + writes, reads, reads * latency_cycles)

    def fields(self):
        return {"beats": self.beats, "requests": self.requests,
                "completions": self.completions, "latency": self.latency}


class FrameTracker:
    """One frame tracker, cycle by cycle.

    Call step() once a cycle with what the tracker sees in that cycle. The
    counts are register values, so a step changes what the next cycle shows.
    """

    def __init__(self, masters):
        self.masters = masters
        self.enable = 0
        self.master = 0
        self.frame_target = 0
        self.frame_period = 0
        self.clear()

    def clear(self):
        self.expected = 0
        self.served = 0
        self.remainder = 0

    def control_word(self):
        return self.enable | (self.master << 4)

    def write(self, word, value):
        """A register write performed in this cycle; it acts from the next cycle."""
        if word == FRAME_WORD_CONTROL:
            self.enable = value & 1
            self.master = (value >> 4) & 0xF
        elif word == FRAME_WORD_TARGET:
            self.frame_target = value & FRAME_COUNT_MAX
        elif word == FRAME_WORD_PERIOD:
            self.frame_period = value & FRAME_PERIOD_MAX

    def read(self, word):
        return {FRAME_WORD_CONTROL: self.control_word(), FRAME_WORD_TARGET: self.frame_target,
                FRAME_WORD_PERIOD: self.frame_period, FRAME_WORD_EXPECTED: self.expected,
                FRAME_WORD_SERVED: self.served}.get(word, 0)

    def serves(self, master):
        return bool(self.enable) and self.master == master and self.master < self.masters

    def step(self, frame_start=False, beats=0, writes=()):
        """One cycle: the frame start seen, the beats of an admission event that arrives, register writes."""
        assert self.frame_target <= self.frame_period or not self.enable, "FRAME_TARGET exceeds FRAME_PERIOD"
        if not self.enable or frame_start:
            self.clear()
        else:
            self.served = min(FRAME_COUNT_MAX, self.served + beats)
            self.remainder += self.frame_target
            if self.remainder >= self.frame_period:
                self.remainder -= self.frame_period
                if self.expected < self.frame_target:
                    self.expected += 1
        assert self.remainder < (1 << 25)
        for word, value in writes:
            self.write(word, value)

    def error(self):
        return saturate_s15(self.expected - self.served)


def feeding_tracker(trackers, master):
    """The tracker that gives the master its bandwidth error: the lowest enabled one that names it."""
    for tracker in trackers:
        if tracker.serves(master):
            return tracker
    return None


class Regulator:
    """One master's regulator and its share of the loop filter, at sub-window level."""

    def __init__(self, master, masters):
        self.master = master
        self.masters = masters
        self.close_phase = close_phase(master, masters)
        self.reset()

    def reset(self):
        self.armed = True
        self.history = [None] * WINDOW_SUBWINDOWS
        self.pointer = 0
        self.fill = 0
        self.sums = Entry()
        self.restart_phase = 0
        self.integrator = 0
        self.saturated = 0
        self.hold = 0
        self.filter_urgency = 0
        self.filter_limit = 32
        self.last = {}

    def arm(self):
        self.armed = True

    def frame_start(self, phase):
        """Restart the window; traffic after this point belongs to the new window."""
        self.sums = Entry()
        self.fill = 0
        self.restart_phase = phase % SUBWINDOW_CYCLES

    def close(self, settings, entry, frame_error=None):
        """One close. frame_error is expected - served of a tracker that serves the master."""
        if self.armed:
            self._restart_close(settings)
            return
        for name, value in entry.fields().items():
            assert 0 <= value < (1 << SUB_BITS[name]), f"sub-window {name} {value} overflows"

        # Steps 1 and 2: slide the window
        full = self.fill == WINDOW_SUBWINDOWS
        oldest = self.history[self.pointer] if full else Entry()
        filled = self.fill
        new_sums = {}
        for name in SUB_BITS:
            new_sums[name] = getattr(self.sums, name) + getattr(entry, name) - getattr(oldest, name)
            assert 0 <= new_sums[name] < (1 << SUM_BITS[name]), f"window {name} out of range"
        self.sums = Entry(**new_sums)
        self.history[self.pointer] = entry
        self.pointer = (self.pointer + 1) % WINDOW_SUBWINDOWS
        self.fill = min(filled + 1, WINDOW_SUBWINDOWS)

        # Step 3: span of the window
        first_length = (self.close_phase - self.restart_phase) % SUBWINDOW_CYCLES or SUBWINDOW_CYCLES
        span = WINDOW_CYCLES if full else first_length + SUBWINDOW_CYCLES * filled

        # Steps 4 to 7: target and error
        target_now = (settings.target * span) >> 11
        bandwidth_error = target_now - self.sums.beats
        if frame_error is not None:
            bandwidth_error = saturate_s15(frame_error)
        latency_excess = self.sums.latency - settings.latency_target * self.sums.completions
        latency_term = (latency_excess >> settings.latency_shift) if settings.latency_enable else 0
        error = saturate_s16(bandwidth_error + latency_term)

        # Step 8: gain and integrator
        increment = (error * settings.gain_mult) >> settings.gain_shift
        raw = self.integrator + increment
        self.integrator = saturate_s16(raw)
        self.saturated = int(raw != self.integrator)

        # Steps 9 and 10: quantize and hold off after a raise
        urgency, limit = self._quantize(settings, self.integrator)
        if self.hold:
            self.hold = 0
        else:
            self.hold = int(urgency > self.filter_urgency or limit > self.filter_limit)
            self.filter_urgency = urgency
            self.filter_limit = limit
        self.last = {"span": span, "target_now": target_now, "bandwidth_error": bandwidth_error,
                     "error": error, "increment": increment}

    def _restart_close(self, settings):
        self.armed = False
        self.sums = Entry()
        self.fill = 0
        self.restart_phase = self.close_phase
        self.integrator = 0
        self.saturated = 0
        self.hold = 0
        self.filter_urgency, self.filter_limit = self._quantize(settings, 0)
        self.last = {}

    @staticmethod
    def _quantize(settings, integrator):
        urgency = clamp(settings.urgency_base + (integrator >> settings.urgency_shift), 0, 15)
        limit = clamp(settings.limit_base + (integrator >> settings.limit_shift), 1, 32)
        return urgency, limit

    def in_use(self, settings, enable):
        """Urgency and limit on urgency_flat and limit_flat."""
        if not enable or settings.override:
            return settings.static_urgency, clamp(settings.static_limit, 1, 32)
        return self.filter_urgency, self.filter_limit

    def state(self, settings, enable):
        urgency, limit = self.in_use(settings, enable)
        return {
            "urgency": urgency, "limit": limit,
            "filter_urgency": self.filter_urgency, "filter_limit": self.filter_limit,
            "integrator": self.integrator, "saturated": self.saturated, "hold": self.hold,
            "fill": self.fill, "beats": self.sums.beats, "requests": self.sums.requests,
            "completions": self.sums.completions, "latency": self.sums.latency,
        }

    def registers(self, settings, enable):
        """Read-only words of the per-master block."""
        state = self.state(settings, enable)
        return {
            WORD_OUTPUT: (state["urgency"] | (state["limit"] << 8) | (self.filter_urgency << 16)
                          | (self.filter_limit << 24) | (self.hold << 30) | (self.saturated << 31)),
            WORD_INTEGRATOR: self.integrator & 0xFFFFFFFF,
            WORD_WINDOW_BEATS: self.sums.beats | (self.fill << 16),
            WORD_WINDOW_COUNT: self.sums.requests | (self.sums.completions << 16),
            WORD_WINDOW_LATENCY: self.sums.latency,
        }


class Status:
    """Bit 16 of STATUS, the sticky saturation bit of B0, one core cycle at a time."""

    def __init__(self, revision="B0"):
        self.revision = revision
        self.sticky = 0

    def reset(self):
        self.sticky = 0

    def cycle(self, saturation=False, access=None):
        """Advance one cycle and return bit 16 of a STATUS read performed in it.

        access is "read" or "write" for a STATUS access whose access cycle this is. A write
        returns None, because its read data is not defined at the port.
        """
        if self.revision != "B0":
            return 0 if access == "read" else None
        returned = self.sticky if access == "read" else None
        cleared = access == "read"
        self.sticky = int(saturation or (self.sticky and not cleared))
        return returned


class Admission:
    """The choice between the AR and AW heads at each edge, with the B0 pressure register."""

    LOSSES_MAX = 8

    def __init__(self, revision="B0"):
        self.revision = revision
        self.pressure = 0
        self.reset()

    def reset(self):
        # The pressure register has no reset and keeps sampling the pin
        self.ar_turn = True
        self.losses = {"ar": 0, "aw": 0}

    def edge(self, ar, aw, pressure):
        """Admit at most one head at an edge.

        ar and aw are the urgency of each channel's head in the cycle before the edge, or
        None when the head could not be admitted (empty, or held by its limit, a tag or a
        credit). pressure is the pin's level at the edge, which acts at the next edge.
        Returns "ar", "aw" or None.
        """
        held = self.revision == "B0" and self.pressure
        if held and ar == 0:
            ar = None
        if held and aw == 0:
            aw = None
        self.pressure = int(pressure)
        if ar is None and aw is None:
            return None
        ar_urgent = ar is not None and aw is not None and (ar > aw or (ar == aw and self.ar_turn))
        ar_first = self.losses["ar"] >= self.LOSSES_MAX or (self.losses["aw"] < self.LOSSES_MAX and ar_urgent)
        admitted = "ar" if ar is not None and (aw is None or ar_first) else "aw"
        other = "aw" if admitted == "ar" else "ar"
        self.losses[admitted] = 0
        if (aw if other == "aw" else ar) is not None:
            self.losses[other] += 1
        self.ar_turn = admitted == "aw"
        return admitted


def check_read_order(admitted, delivered):
    """Check AXI order per master.

    admitted: (master, read_id, beats) in admission order.
    delivered: (master, read_id, last) for each beat, in delivery order.
    Returns a list of messages, empty when the order holds. Beats of different
    masters may interleave freely.
    """
    pending = {}
    for master, read_id, beats in admitted:
        pending.setdefault(master, []).append([read_id, beats])
    errors = []
    for index, (master, read_id, last) in enumerate(delivered):
        queue = pending.get(master, [])
        if not queue:
            errors.append(f"beat {index}: master {master} has no read outstanding")
            continue
        head = queue[0]
        if head[0] != read_id:
            errors.append(f"beat {index}: master {master} delivered id {read_id:#x}, expected {head[0]:#x}")
            continue
        head[1] -= 1
        if bool(last) != (head[1] == 0):
            errors.append(f"beat {index}: master {master} id {read_id:#x} has last = {int(bool(last))}")
        if head[1] == 0:
            queue.pop(0)
    for master, queue in pending.items():
        if queue:
            errors.append(f"master {master}: {len(queue)} reads never completed")
    return errors


def self_test():
    """Check the model against hand-worked cases."""
    print("model self-test")

    # Check a restart close and pro-rating over the first sub-windows
    settings = Settings(target=2048, gain_mult=1, urgency_shift=4, limit_base=8, limit_shift=4)
    regulator = Regulator(1, 16)
    regulator.close(settings, Entry())
    assert (regulator.filter_urgency, regulator.filter_limit) == (0, 8)
    assert regulator.fill == 0 and regulator.integrator == 0
    regulator.close(settings, Entry.from_traffic(64, 64, 40))
    assert regulator.last["span"] == 256 and regulator.last["target_now"] == 256
    assert regulator.sums.beats == 256 and regulator.integrator == 0

    # Check that an under-served master rises and is then held off
    regulator.close(settings, Entry())
    assert regulator.last["target_now"] == 512 and regulator.integrator == 256
    assert (regulator.filter_urgency, regulator.filter_limit, regulator.hold) == (15, 24, 1)
    regulator.close(settings, Entry())
    assert regulator.integrator == 256 + 512
    assert (regulator.filter_urgency, regulator.filter_limit, regulator.hold) == (15, 24, 0)
    regulator.close(settings, Entry())
    assert regulator.filter_limit == 32 and regulator.hold == 1

    # Check that the oldest entry leaves only after eight sub-windows
    regulator = Regulator(0, 16)
    regulator.close(settings, Entry())
    for index in range(9):
        regulator.close(settings, Entry.from_traffic(index + 1, 0, 10))
    assert regulator.fill == 8
    assert regulator.sums.requests == sum(range(2, 10)), regulator.sums

    # Check saturation and floor rounding of a negative error
    regulator = Regulator(2, 16)
    strong = Settings(target=8191, gain_mult=15)
    regulator.close(strong, Entry())
    for _ in range(3):
        regulator.close(strong, Entry())
    assert regulator.integrator == 32767 and regulator.saturated == 1
    weak = Settings(target=0, gain_mult=1, gain_shift=2)
    regulator = Regulator(3, 16)
    regulator.close(weak, Entry())
    regulator.close(weak, Entry.from_traffic(0, 1, 0))
    assert regulator.last["error"] == -2 and regulator.integrator == -1

    # Check a frame restart part-way through a sub-window
    regulator = Regulator(4, 16)
    frame = Settings(frame=1, target=256)
    regulator.close(frame, Entry())
    regulator.close(frame, Entry.from_traffic(4, 0, 10))
    regulator.frame_start(regulator.close_phase + 100)
    regulator.close(frame, Entry.from_traffic(2, 0, 10))
    assert regulator.last["span"] == 156 and regulator.last["target_now"] == 19
    assert regulator.sums.beats == 4 and regulator.fill == 1

    # Check that a frame far longer than a window, on schedule, keeps its error at zero
    regulator = Regulator(1, 12)
    paced = Settings(frame=1, target=256, gain_mult=1, urgency_base=4, urgency_shift=4,
                     limit_base=16, limit_shift=4)
    regulator.close(paced, Entry())
    for index in range(1, 129):
        if index == 40:
            regulator.frame_start(regulator.close_phase - 32)
            regulator.close(paced, Entry.from_traffic(2, 0, 10))
        else:
            regulator.close(paced, Entry.from_traffic(16, 0, 10))
        assert regulator.last["error"] == 0 and regulator.integrator == 0
        if index >= 48:
            assert regulator.last["span"] == 2048 and regulator.last["target_now"] == 256
    assert regulator.in_use(paced, 1) == (4, 16)

    # Check a frame start one cycle past the request grid: the window is one beat ahead until it fills
    regulator.frame_start(regulator.close_phase + 97)
    for index in range(12):
        regulator.close(paced, Entry.from_traffic(10 if index == 0 else 16, 0, 10))
        assert regulator.last["error"] == (-1 if index < 8 else 0), (index, regulator.last)
    assert regulator.integrator == -8 and regulator.in_use(paced, 1) == (3, 15)

    # Check the tracker's remainder against the closed form, through the cap
    tracker = FrameTracker(12)
    tracker.step(writes=[(FRAME_WORD_TARGET, 37), (FRAME_WORD_PERIOD, 1000), (FRAME_WORD_CONTROL, 0x31)])
    for n in range(1, 1300):
        assert tracker.expected == frame_expected(37, 1000, n), (n, tracker.expected)
        tracker.step()
    assert tracker.expected == 37 and tracker.serves(3) and not tracker.serves(2)

    # Check that a frame start clears both counts and drops the event of its own cycle
    tracker.step(beats=2)
    assert tracker.served == 2
    tracker.step(frame_start=True, beats=4)
    assert (tracker.expected, tracker.served, tracker.remainder) == (0, 0, 0)
    tracker.step(beats=4)
    assert tracker.served == 4 and tracker.expected == 0

    # Check a frame of the full widths, one beat a cycle, and the saturation of the error
    tracker = FrameTracker(12)
    tracker.step(writes=[(FRAME_WORD_TARGET, FRAME_COUNT_MAX), (FRAME_WORD_PERIOD, FRAME_COUNT_MAX),
                         (FRAME_WORD_CONTROL, 0x21)])
    for _ in range(20000):
        tracker.step()
    assert tracker.expected == 20000 and tracker.error() == 16383
    tracker.served = FRAME_COUNT_MAX - 1
    tracker.step(beats=4)
    assert tracker.served == FRAME_COUNT_MAX and tracker.error() == -16384

    # Check an 8 MB frame at 30 Hz in the widths, and the 60 Hz display a frame start after 20,000 cycles
    assert 262144 <= FRAME_COUNT_MAX and 31250000 <= FRAME_PERIOD_MAX
    assert frame_expected(262144, 15625000, 20001) == 335

    # Check that enable clears, and that a master out of range gets no tracker
    tracker.step(writes=[(FRAME_WORD_CONTROL, 0x20)])
    tracker.step()
    assert (tracker.expected, tracker.served) == (0, 0)
    tracker.write(FRAME_WORD_CONTROL, 0xF1)
    assert not any(tracker.serves(m) for m in range(12))

    # Check that the lower tracker feeds a master that two trackers name
    trackers = [FrameTracker(12) for _ in range(FRAME_TRACKERS)]
    trackers[1].write(FRAME_WORD_CONTROL, 0x51)
    trackers[3].write(FRAME_WORD_CONTROL, 0x51)
    assert feeding_tracker(trackers, 5) is trackers[1]
    trackers[1].write(FRAME_WORD_CONTROL, 0x50)
    assert feeding_tracker(trackers, 5) is trackers[3]

    # Check that the tracker's error replaces the window's and keeps a shortfall after the window forgets it
    regulator = Regulator(1, 12)
    tracked = Settings(frame=1, target=128, gain_mult=1)
    regulator.close(tracked, Entry())
    expected = served = integrator = 0
    for index in range(16):
        beats = 2 if index < 4 else 16
        expected += 16
        served += beats
        regulator.close(tracked, Entry.from_traffic(beats // 2, 0, 10), frame_error=expected - served)
        integrator += expected - served
        assert regulator.last["bandwidth_error"] == min(14 * (index + 1), 56)
        assert regulator.integrator == integrator
    assert regulator.last["target_now"] - regulator.sums.beats == 0
    regulator.close(tracked, Entry(), frame_error=40000)
    assert regulator.last["bandwidth_error"] == 16383

    # Check the static path and the order checker
    assert Regulator(5, 16).in_use(Settings(static_limit=0, static_urgency=3), 0) == (3, 1)
    admitted = [(1, 0x10, 2), (1, 0x11, 1), (2, 0x20, 1)]
    good = [(1, 0x10, 0), (2, 0x20, 1), (1, 0x10, 1), (1, 0x11, 1)]
    bad = [(1, 0x11, 1), (1, 0x10, 0), (1, 0x10, 1), (2, 0x20, 1)]
    assert check_read_order(admitted, good) == []
    assert check_read_order(admitted, bad) != []

    # Check the sticky bit: a saturation in the access cycle survives the read's clear
    status = Status()
    status.cycle(saturation=True)
    assert status.cycle(access="read") == 1 and status.cycle(access="read") == 0
    status.cycle(saturation=True)
    assert status.cycle(saturation=True, access="read") == 1 and status.cycle(access="read") == 1
    status.cycle(saturation=True)
    assert status.cycle(access="write") is None and status.cycle(access="read") == 1
    status.cycle(saturation=True)
    status.reset()
    assert status.cycle(access="read") == 0
    assert Status("A0").cycle(saturation=True) is None

    # Check that pressure holds an urgency-0 head without counting losses
    for losses in range(Admission.LOSSES_MAX):
        admission = Admission()
        admission.edge(None, 5, losses == 0)
        for index in range(losses):
            assert admission.edge(0, 5, index == losses - 1) == "aw"
        for _ in range(100):
            assert admission.edge(0, 5, 1) == "aw"
        outcome = [admission.edge(0, 5, 0) for _ in range(Admission.LOSSES_MAX - losses + 2)]
        assert outcome == ["aw"] * (Admission.LOSSES_MAX - losses + 1) + ["ar"], (losses, outcome)
    admission = Admission()
    admission.edge(0, None, 1)
    assert admission.edge(0, None, 0) is None and admission.edge(0, None, 0) == "ar"
    assert admission.edge(3, None, 1) == "ar" and admission.edge(3, None, 1) == "ar"
    assert Admission("A0").edge(0, None, 1) == "ar"
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
