#!/usr/bin/env python3
# Loop-filter vector generator

import argparse
import random
import re
from pathlib import Path

from rq_model import (ADDRESS_CONTROL, RESET_SETTINGS, SUBWINDOW_CYCLES, Entry, Regulator,
                      Settings, close_phase, master_address, self_test, slot_cycles)

# Timing the testbench keeps around every close. A frame start exactly
# FRAME_AFTER_CLOSE cycles after a close is allowed as well: it lands while
# that close's update is in flight.
CLOSE_MARGIN = 24
FRAME_AFTER_CLOSE = 4
EXPECT_AFTER_CLOSE = 16
TRAFFIC_END = 200
TRAFFIC_START_MIN = 32
ROUND_REQUESTS_MAX = 160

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

    def add_traffic(self, round_index, master, reads, writes, latency, start):
        self.traffic[(round_index, master)] = (reads, writes, latency, start)

    def add_frame(self, round_index, line, phase):
        self.frames.append((round_index, line, phase))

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
                regulator.close(settings, entry)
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
        lines.append(f"reg {ADDRESS_CONTROL:03x} {self.enable:08x}")
        lines.append("restart")
        for round_index, line, phase in sorted(self.frames):
            lines.append(f"frame {round_index} {line} {phase}")
        for (round_index, master), (reads, writes, latency, start) in sorted(self.traffic.items()):
            if reads + writes:
                lines.append(f"traffic {round_index} {master} {reads} {writes} {latency} {start}")
        for round_index, master, state in expected:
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
    builders = [case_basic, case_frame, case_static, case_latency]
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for build in builders:
        case = build(arguments.masters)
        case.fit_traffic(arguments.latency_offset)
        case.write(folder, arguments.latency_offset)


if __name__ == "__main__":
    main()
