#!/usr/bin/env python3
# Loop-filter vector generator

import argparse
import random
import re
from pathlib import Path

from rq_model import (ADDRESS_CONTROL, FRAME_COUNT_MAX, FRAME_WORD_CONTROL, FRAME_WORD_PERIOD, FRAME_WORD_TARGET,
                      RESET_SETTINGS, SUBWINDOW_CYCLES, Entry, Regulator, Settings, close_phase,
                      frame_address, frame_expected, master_address, self_test, slot_cycles)

# Timing the testbench keeps around every close. A frame start exactly
# FRAME_AFTER_CLOSE cycles after a close is allowed as well: it lands while
# that close's update is in flight.
CLOSE_MARGIN = 24
FRAME_AFTER_CLOSE = 4
EXPECT_AFTER_CLOSE = 16
TRAFFIC_END = 200
TRAFFIC_START_MIN = 32
ROUND_REQUESTS_MAX = 160

# Traffic of the frame_deficit case starts late in the sub-window, so that a tracker read
# that follows a close sees no admission of its master
DEFICIT_START = 100

# Cycles that a request holds its line beyond the read latency: admission,
# crossing, queues and the return to the NoC, with room to spare
TURNAROUND_EXTRA = 24
WRITE_COMPLETION = 20

# latency_cycles minus the cycles from the sch_ar handshake to the last beat's
# sch_r handshake, as the tag table measures it
LATENCY_OFFSET = 3


class Infeasible(Exception):
    """A master's traffic of one round does not fit its limit."""

    def __init__(self, case, round_index, master, batches, limit):
        super().__init__(f"{case}: master {master} round {round_index} needs {batches} batches at limit {limit}")
        self.round_index = round_index
        self.master = master


class Case:
    def __init__(self, name, masters, rounds, enable, seed):
        self.name = name
        self.masters = masters
        self.rounds = rounds
        self.enable = enable
        self.random = random.Random(seed)
        self.settings = [Settings() for _ in range(masters)]
        self.traffic = {}
        self.frames = []
        self.trackers = {}

    def add_traffic(self, round_index, master, reads, writes, latency, start):
        self.traffic[(round_index, master)] = (reads, writes, latency, start)

    def add_frame(self, round_index, line, phase):
        self.frames.append((round_index, line, phase))

    def add_tracker(self, tracker, master, frame_target, frame_period, enable=1):
        assert frame_target <= frame_period
        self.trackers[tracker] = (enable, master, frame_target, frame_period)

    def feeding_tracker(self, master):
        """The lowest enabled tracker that names the master, or None."""
        for tracker in sorted(self.trackers):
            enable, named, _, _ = self.trackers[tracker]
            if enable and named == master and named < self.masters:
                return tracker
        return None

    def traffic_span(self, round_index, master):
        """First and last cycle of a master's requests in a round, counted from round 0."""
        reads, writes, _, start = self.traffic[(round_index, master)]
        first = SUBWINDOW_CYCLES * round_index + close_phase(master, self.masters) + start
        return first, first + 4 * max(reads, writes)

    def tracker_error(self, master, round_index):
        """expected - served of the master's tracker in its close cycle of the round."""
        tracker = self.feeding_tracker(master)
        if tracker is None:
            return None
        _, _, frame_target, frame_period = self.trackers[tracker]
        closing = SUBWINDOW_CYCLES * round_index + close_phase(master, self.masters)
        starts = [SUBWINDOW_CYCLES * r + phase for r, line, phase in self.frames if line == tracker]
        starts = [at for at in starts if at < closing]
        assert starts, f"{self.name}: tracker {tracker} has no frame start before close {round_index} of master {master}"
        frame_at = max(starts)
        served = 0
        for (traffic_round, traffic_master), (reads, writes, _, _) in self.traffic.items():
            if traffic_master != master or traffic_round >= round_index or not reads + writes:
                continue
            first, _ = self.traffic_span(traffic_round, master)
            if first > frame_at:
                served += 2 * (reads + writes)
        return frame_expected(frame_target, frame_period, closing - frame_at) - served

    def frames_of(self, master):
        """Frame starts of one master as (sub-window, offset after its close, round, phase)."""
        result = []
        settings = self.settings[master]
        closing = close_phase(master, self.masters)
        for round_index, line, phase in self.frames:
            if not settings.frame or settings.frame_select != line:
                continue
            offset = (phase - closing) % SUBWINDOW_CYCLES
            subwindow = round_index if phase >= closing else round_index - 1
            result.append((subwindow, offset, round_index, phase))
        return result

    def check_timing(self):
        """Keep frame starts away from closes and ahead of the traffic they restart."""
        for master in range(self.masters):
            for subwindow, offset, round_index, phase in self.frames_of(master):
                near = offset == FRAME_AFTER_CLOSE
                assert near or CLOSE_MARGIN <= offset <= SUBWINDOW_CYCLES - CLOSE_MARGIN, \
                    f"{self.name}: frame at round {round_index} phase {phase} too near a close of master {master}"
                assert offset % 8 == 4, \
                    f"{self.name}: frame at round {round_index} phase {phase} is off the target plateau of master {master}"
                traffic = self.traffic.get((subwindow, master))
                if traffic and sum(traffic[:2]):
                    assert offset + CLOSE_MARGIN <= traffic[3], \
                        f"{self.name}: master {master} traffic in sub-window {subwindow} starts before its frame start"
        for tracker, (enable, master, _, _) in self.trackers.items():
            if not enable or master >= self.masters:
                continue
            closing = close_phase(master, self.masters)
            for round_index, line, phase in self.frames:
                if line != tracker:
                    continue
                offset = (phase - closing) % SUBWINDOW_CYCLES
                assert CLOSE_MARGIN <= offset <= SUBWINDOW_CYCLES - CLOSE_MARGIN, \
                    f"{self.name}: frame at round {round_index} phase {phase} too near a close of tracked master {master}"
                frame_at = SUBWINDOW_CYCLES * round_index + phase
                for (traffic_round, traffic_master), traffic in self.traffic.items():
                    if traffic_master != master or not sum(traffic[:2]):
                        continue
                    first, last = self.traffic_span(traffic_round, master)
                    assert first >= frame_at + CLOSE_MARGIN or last + CLOSE_MARGIN <= frame_at, \
                        f"{self.name}: tracked master {master} traffic in round {traffic_round} meets the frame start at {frame_at}"
        for round_index in range(self.rounds):
            total = sum(sum(t[:2]) for (r, _), t in self.traffic.items() if r == round_index)
            assert total <= ROUND_REQUESTS_MAX, f"{self.name}: round {round_index} has {total} requests"

    def run(self, latency_offset):
        """Run the model; return the expected state after each close."""
        self.check_timing()
        regulators = [Regulator(m, self.masters) for m in range(self.masters)]
        expected = []
        for round_index in range(self.rounds + 1):
            for master, regulator in enumerate(regulators):
                settings = self.settings[master]
                frames = [f for f in self.frames_of(master) if f[2] == round_index]
                for subwindow, offset, _, phase in frames:
                    if subwindow < round_index:
                        regulator.frame_start(phase)
                entry = Entry()
                traffic = self.traffic.get((round_index - 1, master))
                if traffic:
                    reads, writes, latency, _ = traffic
                    entry = Entry.from_traffic(reads, writes, latency + latency_offset)
                frame_error = self.tracker_error(master, round_index) if round_index > 0 else None
                regulator.close(settings, entry, frame_error)
                for subwindow, offset, _, phase in frames:
                    if subwindow == round_index and offset < EXPECT_AFTER_CLOSE:
                        regulator.frame_start(phase)
                state = regulator.state(settings, self.enable)
                expected.append((round_index, master, state))
                for subwindow, offset, _, phase in frames:
                    if subwindow == round_index and offset >= EXPECT_AFTER_CLOSE:
                        regulator.frame_start(phase)
                self._check_feasible(round_index, master, state["limit"])
        return expected

    def _check_feasible(self, round_index, master, limit):
        traffic = self.traffic.get((round_index, master))
        if not traffic:
            return
        reads, writes, latency, start = traffic
        turnaround = max(latency, WRITE_COMPLETION) + TURNAROUND_EXTRA
        batches = -(-(reads + writes) // limit)
        if start + batches * turnaround > TRAFFIC_END:
            raise Infeasible(self.name, round_index, master, batches, limit)

    def fit_traffic(self, latency_offset):
        """Trim random traffic until every master fits its limit in every round."""
        while True:
            try:
                self.run(latency_offset)
                return
            except Infeasible as failure:
                key = (failure.round_index, failure.master)
                reads, writes, latency, start = self.traffic[key]
                if reads >= writes and reads > 0:
                    reads -= 1
                else:
                    writes -= 1
                self.traffic[key] = (reads, writes, latency, start)

    def write(self, folder, latency_offset):
        expected = self.run(latency_offset)
        lines = ["# generated by model/gen_cases.py from model/rq_model.py; do not edit",
                 f"case {self.name} {self.rounds}",
                 f"masters {self.masters} {slot_cycles(self.masters)}",
                 f"offset {latency_offset}"]
        for master, settings in enumerate(self.settings):
            settings.check()
            reset_words = RESET_SETTINGS.words()
            for word, value in settings.words().items():
                if value != reset_words[word]:
                    lines.append(f"reg {master_address(master, word):03x} {value:08x}")
        for tracker, (enable, master, frame_target, frame_period) in sorted(self.trackers.items()):
            lines.append(f"reg {frame_address(tracker, FRAME_WORD_TARGET):03x} {frame_target:08x}")
            lines.append(f"reg {frame_address(tracker, FRAME_WORD_PERIOD):03x} {frame_period:08x}")
            lines.append(f"reg {frame_address(tracker, FRAME_WORD_CONTROL):03x} {enable | master << 4:08x}")
        lines.append(f"reg {ADDRESS_CONTROL:03x} {self.enable:08x}")
        lines.append("restart")
        for round_index, line, phase in sorted(self.frames):
            lines.append(f"frame {round_index} {line} {phase}")
        for (round_index, master), (reads, writes, latency, start) in sorted(self.traffic.items()):
            if reads + writes:
                lines.append(f"traffic {round_index} {master} {reads} {writes} {latency} {start}")
        for round_index, master, state in expected:
            tracker = self.feeding_tracker(master)
            if tracker is not None and round_index > 0:
                error = self.tracker_error(master, round_index)
                _, _, frame_target, frame_period = self.trackers[tracker]
                closing = SUBWINDOW_CYCLES * round_index + close_phase(master, self.masters)
                frame_at = max(SUBWINDOW_CYCLES * r + phase for r, line, phase in self.frames
                               if line == tracker and SUBWINDOW_CYCLES * r + phase < closing)
                counted = frame_expected(frame_target, frame_period, closing - frame_at)
                lines.append(f"tracker {round_index} {tracker} {counted} {counted - error}")
            fields = " ".join(str(state[name]) for name in (
                "urgency", "limit", "filter_urgency", "filter_limit", "integrator", "saturated",
                "hold", "fill", "beats", "requests", "completions", "latency"))
            lines.append(f"expect {round_index} {master} {fields}")
        lines.append("end")
        path = folder / f"{self.name}.txt"
        path.write_text("\n".join(lines) + "\n")
        print(f"wrote {path} ({len(expected)} expectations)")
        return expected


def random_traffic(case, rounds, masters, latency, idle_chance=0.25):
    """Random traffic with one read latency for the whole case.

    With a single latency, reads accepted on sch_ar in different cycles have
    their last beats due in different cycles, so the testbench can meet every
    latency exactly.
    """
    for round_index in range(rounds):
        for master in masters:
            if case.random.random() < idle_chance:
                continue
            case.add_traffic(round_index, master,
                             case.random.randint(0, 6), case.random.randint(0, 6), latency,
                             case.random.randint(TRAFFIC_START_MIN, 56))


def random_settings(case, master):
    pick = case.random.randint
    case.settings[master] = Settings(
        target=pick(0, 200), gain_mult=pick(1, 15), gain_shift=pick(0, 3),
        urgency_base=pick(0, 6), urgency_shift=pick(3, 7),
        limit_base=pick(4, 32), limit_shift=pick(3, 7))


def case_basic(masters):
    case = Case("filter_basic", masters, 12, 1, seed=11)
    for master in range(masters):
        random_settings(case, master)
    case.settings[5].override = 1
    case.settings[5].static_urgency = 9
    case.settings[5].static_limit = 3
    case.settings[7] = Settings(target=8191, gain_mult=15, urgency_shift=9, limit_base=16, limit_shift=11)
    case.settings[9] = Settings(target=0, gain_mult=8, urgency_base=4, urgency_shift=3, limit_base=12, limit_shift=3)
    random_traffic(case, case.rounds, range(masters), 40)
    return case


def case_frame(masters):
    case = Case("filter_frame", masters, 14, 1, seed=12)
    for master in range(masters):
        random_settings(case, master)

    # Share lines 0 and 2 between two masters where their closes are a
    # multiple of 8 cycles apart, so one frame start sits mid-plateau for both
    if slot_cycles(masters) % 8 == 0:
        frame_masters = {1: (0, 256), 2: (0, 128), 6: (1, 256), 10: (2, 64), 11: (2, 256), 14: (3, 128)}
    else:
        frame_masters = {1: (0, 256), 4: (1, 256), 7: (2, 64), 10: (3, 128)}
    for master, (line, target) in frame_masters.items():
        case.settings[master].frame = 1
        case.settings[master].frame_select = line
        case.settings[master].target = target
    case.settings[3].frame_select = 0
    random_traffic(case, case.rounds, range(masters), 24)

    # Place frame starts by sub-window and offset of the first master of the line
    first = {}
    for master, (line, _) in sorted(frame_masters.items()):
        first.setdefault(line, master)
    for subwindow, line, offset in ((3, 0, 60), (9, 0, 76), (4, 1, 84), (5, 2, 68),
                                    (5, 3, 68), (10, 3, 132), (7, 1, FRAME_AFTER_CLOSE)):
        phase = close_phase(first[line], masters) + offset
        case.add_frame(subwindow + phase // SUBWINDOW_CYCLES, line, phase % SUBWINDOW_CYCLES)

    # Move traffic behind the frame starts
    for master in range(masters):
        for subwindow, offset, _, _ in case.frames_of(master):
            key = (subwindow, master)
            if key in case.traffic:
                reads, writes, latency, start = case.traffic[key]
                case.traffic[key] = (reads, writes, latency, max(start, offset + 32))

    # Keep the last frame master idle around its first frame start
    last = max(frame_masters)
    subwindow = min(case.frames_of(last))[0]
    case.traffic.pop((subwindow, last), None)
    return case


def case_static(masters):
    case = Case("filter_static", masters, 10, 0, seed=13)
    for master in range(masters):
        random_settings(case, master)
        case.settings[master].static_urgency = case.random.randint(0, 15)
        case.settings[master].static_limit = case.random.randint(1, 32)
    case.settings[0].static_limit = 0
    case.settings[1].static_limit = 40
    case.settings[2].override = 1
    random_traffic(case, case.rounds, range(masters), 56)
    return case


def case_latency(masters):
    case = Case("filter_latency", masters, 10, 1, seed=14)
    for master in range(masters):
        random_settings(case, master)
        if master % 2 == 0:
            case.settings[master].latency_enable = 1
            case.settings[master].latency_target = case.random.randint(20, 60)
            case.settings[master].latency_shift = case.random.randint(0, 3)

    # Drive one error to its lower clip through a large latency allowance
    case.settings[4] = Settings(latency_enable=1, latency_target=1023, target=100, gain_mult=1,
                                gain_shift=4, urgency_base=8, urgency_shift=15, limit_base=32, limit_shift=15)

    # Drive one integrator to its lower rail and one to its upper rail, each
    # with increments past 18 bits
    case.settings[9] = Settings(latency_enable=1, latency_target=300, gain_mult=15, gain_shift=0,
                                urgency_base=3, urgency_shift=10, limit_base=24, limit_shift=11)
    case.settings[0] = Settings(latency_enable=1, target=8191, gain_mult=15, urgency_shift=12,
                                limit_base=24, limit_shift=12)
    random_traffic(case, case.rounds, range(masters), 36, idle_chance=0.1)
    for round_index in range(case.rounds):
        case.add_traffic(round_index, 0, 6, 0, 36, 40)
        case.add_traffic(round_index, 4, 6, 0, 36, 40)
        case.add_traffic(round_index, 9, 6, 6, 36, 40)
    return case


def case_tracker(masters):
    case = Case("filter_tracker", masters, 16, 1, seed=15)
    for master in range(masters):
        random_settings(case, master)
    random_traffic(case, case.rounds, range(masters), 28)

    # Tracker 0 holds master 3 to one beat in 16 cycles, and its traffic keeps it on schedule.
    # Its window is not frame-aligned, and its latency term still counts.
    case.add_tracker(0, 3, 1024, 16384)
    case.settings[3].latency_enable = 1
    case.settings[3].latency_target = 24
    case.settings[3].latency_shift = 2
    closing = close_phase(3, masters)
    for round_index, offset in ((0, 90), (9, 58)):
        case.add_frame(round_index, 0, closing + offset)
    for round_index in range(case.rounds):
        case.add_traffic(round_index, 3, 4, 4, 28, 40)
    for round_index, offset in ((0, 90), (9, 58)):
        beats = frame_expected(1024, 16384, SUBWINDOW_CYCLES - offset)
        case.add_traffic(round_index, 3, beats // 4, beats // 2 - beats // 4, 28, offset + CLOSE_MARGIN)

    # Master 1 restarts its window on line 0 without a tracker of its own
    case.settings[1].frame = 1
    case.settings[1].frame_select = 0
    case.settings[1].target = 96

    # Tracker 1 reaches its cap within the case: the frame start that would follow never comes.
    # Master 6 also restarts its window there.
    case.add_tracker(1, 6, 300, 1500)
    case.settings[6].frame = 1
    case.settings[6].frame_select = 1
    case.settings[6].gain_shift = 3
    case.add_frame(0, 1, close_phase(6, masters) + 44)

    # Trackers 2 and 3 both name master 9, and the lower one feeds its filter
    case.add_tracker(2, 9, 500, 4000)
    case.add_tracker(3, 9, 4000, 4000)
    case.add_frame(0, 2, close_phase(9, masters) + 36)
    case.add_frame(0, 3, close_phase(9, masters) + 52)

    # Keep traffic clear of the frame starts
    for master in (1, 6):
        for subwindow, offset, _, _ in case.frames_of(master):
            key = (subwindow, master)
            if key in case.traffic:
                reads, writes, latency, start = case.traffic[key]
                case.traffic[key] = (reads, writes, latency, max(start, offset + 32))
    for master in (6, 9):
        for round_index, line, phase in case.frames:
            if round_index == 0 and (master, line) in ((6, 1), (9, 2), (9, 3)):
                case.traffic.pop((0, master), None)
    return case


def case_deficit(masters):
    """A display master that falls behind early in a frame, then is served at its rate, then catches up.

    The frame of 64 sub-windows stands in for an 8 MB frame at 60 Hz, which needs 336 beats in
    its first 20,000 cycles and gets 36 there.
    """
    display = 2
    rounds = 68
    case = Case("frame_deficit", masters, rounds, 1, seed=16)
    case.settings[display] = Settings(frame=1, frame_select=1, target=128, gain_mult=1, gain_shift=2,
                                      urgency_base=2, urgency_shift=6, limit_base=32, limit_shift=15)
    case.add_tracker(1, display, 1024, 16384)
    closing = close_phase(display, masters)
    case.add_frame(0, 1, closing + 60)
    case.add_frame(64, 1, closing + 60)

    # An idle master on tracker 0 owes a beat a cycle, so its error reaches the 15-bit clip
    wide = 5
    case.settings[wide] = Settings(gain_mult=1, gain_shift=5)
    case.add_tracker(0, wide, FRAME_COUNT_MAX, FRAME_COUNT_MAX)
    case.add_frame(0, 0, close_phase(wide, masters) + 60)

    # Behind for eight sub-windows, at the rate for 22, then twice the rate until well ahead
    for round_index in range(rounds):
        if round_index < 8:
            reads = 1
        elif round_index < 30 or round_index >= 46:
            reads = 8
        else:
            reads = 16
        case.add_traffic(round_index, display, reads, 0, 20, DEFICIT_START)
    return case


def design_masters(root):
    """The default master count of the RTL package."""
    text = (root / "rtl" / "rq_pkg.sv").read_text()
    match = re.search(r"N_MASTERS_DEFAULT\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("rq_pkg.sv has no N_MASTERS_DEFAULT")
    return int(match.group(1))


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Write the loop-filter vectors.")
    parser.add_argument("--out", default=str(root / "tests" / "cases"))
    parser.add_argument("--masters", type=int, default=design_masters(root))
    parser.add_argument("--latency-offset", type=int, default=LATENCY_OFFSET)
    arguments = parser.parse_args()

    self_test()
    assert 12 <= arguments.masters <= 16, "the design takes 12 to 16 masters"
    builders = [case_basic, case_frame, case_static, case_latency, case_tracker, case_deficit]
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for build in builders:
        case = build(arguments.masters)
        case.fit_traffic(arguments.latency_offset)
        case.write(folder, arguments.latency_offset)


if __name__ == "__main__":
    main()
