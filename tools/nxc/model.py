"""Cycle model of the expanders and the copy crossbar."""

import math
import multiprocessing
import os
from bisect import bisect_left, bisect_right
from dataclasses import dataclass
from fractions import Fraction

from . import skew
from .program import LIST_WORDS, PORTS, bank_of, decode, parity_ok

MAX_REPEAT = 8
PAIRS = [(first, second) for first in range(PORTS) for second in range(first + 1, PORTS)]


@dataclass
class Timing:
    core_mhz: float = 93.75
    skew_window_ns: float = 128.0
    tail_budget_ns: float = 640.0
    word_ns: int = 32

    # Copy path
    arrival_cycles: int = 4
    expander_pipe: int = 3
    header_start_cycles: int = 5
    start_pipe: int = 6
    write_cycles: int = 1
    done_cycles: int = 2
    start_cycles: int = 1

    # Publication, region release and clear
    publish_end_cycles: int = 26
    publish_done_cycles: int = 2
    release_cycles: int = 7
    clear_free_cycles: int = 1
    clear_create_cycles: int = 3
    clear_chain_cycles: int = 2
    clear_busy_cycles: int = 2
    clear_start_cycles: int = 2

    model_cycles: int = 3
    random_skews: int = 256
    seed: int = 1

    def _cycles(self, nanoseconds):
        return Fraction(str(nanoseconds)) * Fraction(str(self.core_mhz)) / 1000

    @property
    def word(self):
        return self._cycles(self.word_ns)

    @property
    def skew_window(self):
        return math.floor(self._cycles(self.skew_window_ns))

    @property
    def tail_budget(self):
        return math.floor(self._cycles(self.tail_budget_ns))

    def capacity(self, length):
        return math.floor((length + 3) * self.word)

    @property
    def handover(self):
        """Cycles without a grant between the last copy of one step and the first of the next."""
        return self.done_cycles + self.start_cycles + self.start_pipe - 1

    def frame_times(self, length, start):
        """Header, slot and frame end availability in core cycles for a frame starting at `start`."""
        word = self.word
        header = math.ceil(start + 2 * word) + self.arrival_cycles
        slots = [math.ceil(start + (3 + slot) * word) + self.arrival_cycles
                 for slot in range(length)]
        end = math.ceil(start + (3 + length) * word) + self.arrival_cycles
        return header, slots, end


class Steps:
    """Back-to-back frames of several emulated cycles, lag 0."""

    def __init__(self, lengths, gaps, timing):
        phases = len(lengths)
        self.phases = phases

        # A fractional word puts each emulated cycle on another fraction of a core cycle,
        # so backlog is compared `repeat` cycles back, where the fraction recurs.
        cycle = sum(lengths[phase] + 3 + gaps[phase] for phase in range(phases)) * timing.word
        self.repeat = cycle.denominator if cycle.denominator <= MAX_REPEAT else 1
        self.jitter = 0 if cycle.denominator <= MAX_REPEAT else 1
        self.cycles = max(timing.model_cycles, self.repeat + 2)
        self.count = phases * self.cycles

        self.phase = [step % phases for step in range(self.count)]
        self.length = [lengths[phase] for phase in self.phase]
        self.begin, self.period, self.header, self.slots, self.end = [], [], [], [], []
        start = Fraction(0)
        for step in range(self.count):
            if step:
                start += (self.length[step - 1] + 3 + gaps[self.phase[step]]) * timing.word
            header, slots, end = timing.frame_times(self.length[step], start)
            self.begin.append(math.floor(start))
            self.period.append(timing.capacity(self.length[step]))
            self.header.append(header)
            self.slots.append(slots)
            self.end.append(end)
        self.last_slot = [slots[-1] for slots in self.slots]


class Expander:
    """Flattened copy stream of one expander over every modelled step."""

    def __init__(self, lists, steps, timing):
        self.timing = timing
        self.bank, self.ready = [], []
        self.chain = {}
        self.step_last = [-1] * steps.count
        self.step_first = [0] * steps.count
        previous = -1
        for step in range(steps.count):
            words = lists[steps.phase[step]]
            self.step_first[step] = len(self.bank)
            if not words:
                continue
            self.chain[len(self.bank)] = (previous >= 0,
                                          tuple(steps.header[previous + 1:step + 1]))
            slots = steps.slots[step]
            for word in words:
                source = (word >> 10) & 0x7F
                self.bank.append(bank_of(word))
                self.ready.append(slots[source] + timing.expander_pipe)
            self.step_last[step] = len(self.bank) - 1
            previous = step
        self.count = len(self.bank)
        self.free = self._free_running()

    def first_ready(self, index, last, lag):
        """Ready time of the first copy of a step, after the step hand-over."""
        timing = self.timing
        has_previous, headers = self.chain[index]
        delay = timing.header_start_cycles + lag
        done = last + timing.done_cycles if has_previous else None
        for position, header in enumerate(headers):
            start = header + delay
            if done is not None:
                start = max(start, done + timing.start_cycles)
            if position < len(headers) - 1:
                done = start + timing.done_cycles
        return max(self.ready[index] + lag, start + timing.start_pipe)

    def _free_running(self):
        free = []
        last = None
        chain = self.chain
        for index in range(self.count):
            if index in chain:
                ready = self.first_ready(index, last, 0)
            else:
                ready = self.ready[index]
            if last is not None and ready <= last:
                ready = last + 1
            free.append(ready)
            last = ready
        return free


class RegionClear:
    """Wait of each step's starts for the clear of its egress region.

    The clear of step n's region starts once the framers have sent step n - 4, the clear of
    step n - 1 has ended and some expander has started step n - 1, which is when the
    sequencer makes the context of step n. Crossbar writes of the three steps before it can
    take the region's banks away from the clear, so each such write is counted as one lost
    cycle in the bank that has the most of them.
    """

    def __init__(self, program, steps, timing):
        self.timing = timing
        self.steps = steps
        count = steps.count
        self.rows = [math.ceil(length / 4) for length in steps.length]
        per_phase = []
        for phase in range(steps.phases):
            banks = [0] * 32
            for port in range(PORTS):
                for word in program.lists[port][phase]:
                    banks[bank_of(word)] += 1
            per_phase.append(banks)
        self.lost = []
        for step in range(count):
            banks = [0] * 32
            for before in range(max(0, step - 3), step):
                for bank, writes in enumerate(per_phase[steps.phase[before]]):
                    banks[bank] += writes
            self.lost.append(max(banks))

    def cleared(self, step, free, previous, first_start):
        """End of the clear of `step`, given the release of step - 4, the previous clear's
        end and the first start of step - 1 (each None when it does not apply)."""
        timing = self.timing
        begin = None
        for term in (None if free is None else free + timing.clear_free_cycles,
                     None if previous is None else previous + timing.clear_chain_cycles,
                     None if first_start is None else first_start + timing.clear_create_cycles):
            if term is not None and (begin is None or term > begin):
                begin = term
        if begin is None:
            return None
        return begin + self.rows[step] + timing.clear_busy_cycles + self.lost[step]

    def release(self, step, publish):
        return publish + self.timing.capacity(self.steps.length[step]) + self.timing.release_cycles

    def may_wait(self, window):
        """False if no start can wait for a clear in any program whose tails keep to the
        budget, at any lag within the window."""
        timing, steps = self.timing, self.steps
        budget = timing.tail_budget
        start_late = timing.header_start_cycles + window
        done_latest, publish, cleared = [], [], None
        for step in range(steps.count):
            done = max(steps.last_slot[step] + window + budget - timing.write_cycles
                       + timing.done_cycles,
                       steps.header[step] + start_late + timing.done_cycles)
            if step:
                done = max(done, done_latest[-1] + timing.start_cycles + timing.done_cycles)
            free = self.release(step - 4, publish[step - 4]) if step >= 4 else None
            first_start = None
            if step:
                first_start = steps.header[step - 1] + start_late
                if step >= 2:
                    first_start = max(first_start, done_latest[step - 2] + timing.start_cycles)
            cleared = self.cleared(step, free, cleared, first_start)
            if cleared is not None and (cleared + timing.clear_start_cycles
                                        > steps.header[step] + timing.header_start_cycles):
                return True
            done_latest.append(done)
            latest = max(steps.end[step] + window + timing.publish_end_cycles,
                         done + timing.publish_done_cycles)
            if step:
                latest = max(latest, publish[-1] + steps.period[step - 1])
            publish.append(latest)
        return False


class Crossbar:
    """All eight expanders sharing the 32 egress banks under one global stall."""

    def __init__(self, program, timing):
        self.timing = timing
        self.steps = Steps(program.lengths, program.gaps, timing)
        self.expanders = [Expander(program.lists[port], self.steps, timing)
                          for port in range(PORTS)]
        self.window = timing.skew_window
        self.region_clear = RegionClear(program, self.steps, timing)
        self.gated = self.region_clear.may_wait(self.window)
        self._index_collisions()

    def _index_collisions(self):
        # Meeting times per port pair, keyed by lag difference
        window = self.window
        by_bank = []
        for expander in self.expanders:
            banks = [[] for _ in range(32)]
            for time, bank in zip(expander.free, expander.bank):
                banks[bank].append(time)
            by_bank.append(banks)
        self.collisions = {}
        for first, second in PAIRS:
            table = {}
            for bank in range(32):
                times_second = by_bank[second][bank]
                if not times_second:
                    continue
                for time in by_bank[first][bank]:
                    low = bisect_left(times_second, time - window)
                    high = bisect_right(times_second, time + window)
                    for other in times_second[low:high]:
                        table.setdefault(time - other, []).append(time)
            for times in table.values():
                times.sort()
            if table:
                self.collisions[(first, second)] = table

    def collision_times(self, lags):
        """Sorted cycles at which free running would put two requests on one bank."""
        times = set()
        for (first, second), table in self.collisions.items():
            found = table.get(lags[second] - lags[first])
            if found:
                lag = lags[first]
                times.update(time + lag for time in found)
        return sorted(times)

    def simulate(self, lags):
        """Grant times that differ from free running, and the stall cycles."""
        late, stalls = self.simulate_free(lags)
        if self.gated and not self.clears_in_time(lags, late):
            return self.simulate_gated(lags)
        return late, stalls

    def clears_in_time(self, lags, late):
        """True if no start of the free-running result comes before its region is cleared,
        which makes that result exact."""
        timing, steps, clear = self.timing, self.steps, self.region_clear
        delay = timing.header_start_cycles
        latest_lag = max(lags)
        dones, publish, cleared = [], [], None
        for step in range(steps.count):
            starts, done = [], []
            for port, expander in enumerate(self.expanders):
                time = steps.header[step] + delay + lags[port]
                if step:
                    time = max(time, dones[-1][port] + timing.start_cycles)
                last = expander.step_last[step]
                if last >= 0:
                    finish = late[port].get(last, expander.free[last] + lags[port])
                else:
                    finish = time
                starts.append(time)
                done.append(finish + timing.done_cycles)
            free = clear.release(step - 4, publish[step - 4]) if step >= 4 else None
            cleared = clear.cleared(step, free, cleared, min(first_starts) if step else None)
            if cleared is not None and min(starts) < cleared + timing.clear_start_cycles:
                return False
            first_starts = starts
            dones.append(done)
            latest = max(steps.end[step] + latest_lag + timing.publish_end_cycles,
                         max(done) + timing.publish_done_cycles)
            if step:
                latest = max(latest, publish[-1] + steps.period[step - 1])
            publish.append(latest)
        return True

    def simulate_gated(self, lags):
        """Cycle by cycle with the wait for each region clear, for programs whose starts can
        wait for one."""
        timing, steps, clear = self.timing, self.steps, self.region_clear
        expanders = self.expanders
        count = steps.count
        never = 1 << 60
        latest_lag = max(lags)
        delay = timing.header_start_cycles

        step_of = [0] * PORTS
        done = [[None] * PORTS for _ in range(count)]
        first_start = [None] * count
        cleared = [None] * count
        publish = [None] * count
        following = [0] * PORTS
        end_index = [0] * PORTS
        load_at = [never] * PORTS
        request = [-1] * PORTS
        grants = [[None] * expander.count for expander in expanders]
        stalls = []

        def published(step):
            if publish[step] is None:
                if any(time is None for time in done[step]):
                    return None
                latest = max(steps.end[step] + latest_lag + timing.publish_end_cycles,
                             max(done[step]) + timing.publish_done_cycles)
                if step:
                    previous = published(step - 1)
                    latest = max(latest, previous + steps.period[step - 1])
                publish[step] = latest
            return publish[step]

        def gate(step):
            if step == 0:
                return -never
            if cleared[step] is None:
                free = None
                if step >= 4:
                    sent = published(step - 4)
                    if sent is None:
                        return None
                    free = clear.release(step - 4, sent)
                previous = gate(step - 1)
                if previous is None:
                    return None
                previous = cleared[step - 1]
                cleared[step] = clear.cleared(step, free, previous, first_start[step - 1])
            return cleared[step] + timing.clear_start_cycles

        def earliest_start(port):
            step = step_of[port]
            if step >= count:
                return never
            time = steps.header[step] + delay + lags[port]
            if step:
                time = max(time, done[step - 1][port] + timing.start_cycles)
            wait = gate(step)
            if wait is None:
                return None
            return max(time, wait)

        def start(port, time):
            step = step_of[port]
            if first_start[step] is None or time < first_start[step]:
                first_start[step] = time
            expander = expanders[port]
            low = expander.step_first[step]
            high = expander.step_last[step] + 1 if expander.step_last[step] >= 0 else low
            if high == low:
                done[step][port] = time + timing.done_cycles
                step_of[port] += 1
                return
            following[port] = low
            end_index[port] = high
            load_at[port] = max(expander.ready[low] + lags[port], time + timing.start_pipe)

        busy = [False] * PORTS
        stalled = False
        time = min(steps.header[0] + delay + lag for lag in lags)
        while True:
            # Starts
            for port in range(PORTS):
                while not busy[port]:
                    begin = earliest_start(port)
                    if begin is None or begin > time:
                        break
                    start(port, begin)
                    if load_at[port] != never:
                        busy[port] = True

            # Loads
            if not stalled:
                for port in range(PORTS):
                    if request[port] < 0 and busy[port] and load_at[port] <= time:
                        request[port] = following[port]
                        following[port] += 1
                        load_at[port] = never

            # Arbitration, lowest expander wins a bank
            taken = 0
            stalled = False
            for port in range(PORTS):
                index = request[port]
                if index < 0:
                    continue
                expander = expanders[port]
                bit = 1 << expander.bank[index]
                if taken & bit:
                    stalled = True
                    continue
                taken |= bit
                grants[port][index] = time
                request[port] = -1
                if following[port] < end_index[port]:
                    load_at[port] = max(expander.ready[following[port]] + lags[port], time + 1)
                else:
                    step = step_of[port]
                    done[step][port] = time + timing.done_cycles
                    step_of[port] += 1
                    busy[port] = False
            if stalled:
                stalls.append(time)
                time += 1
                continue

            # Next cycle with something to do
            if any(index >= 0 for index in request):
                time += 1
                continue
            upcoming = [load_at[port] for port in range(PORTS) if busy[port]]
            for port in range(PORTS):
                if not busy[port]:
                    begin = earliest_start(port)
                    if begin is not None:
                        upcoming.append(begin)
            following_time = min(upcoming, default=never)
            if following_time >= never:
                break
            time = max(time + 1, following_time)

        late = [{} for _ in range(PORTS)]
        for port, expander in enumerate(expanders):
            lag = lags[port]
            for index, granted in enumerate(grants[port]):
                if granted != expander.free[index] + lag:
                    late[port][index] = granted
        return late, stalls

    def simulate_free(self, lags):
        """Grant times that differ from free running, and the stall cycles, for starts that
        never wait for a region clear."""
        expanders = self.expanders
        late = [{} for _ in range(PORTS)]
        stalls = []
        collisions = self.collision_times(lags)
        if not collisions:
            return late, stalls

        never = 1 << 60
        free = [expander.free for expander in expanders]
        banks = [expander.bank for expander in expanders]
        ready = [expander.ready for expander in expanders]
        chains = [expander.chain for expander in expanders]
        counts = [expander.count for expander in expanders]
        ports = range(PORTS)
        request = [0] * PORTS
        following = [0] * PORTS
        # Earliest load cycle of the next copy, and that cycle in free running
        at = [never] * PORTS
        target = [never] * PORTS

        def jump(to):
            holders.clear()
            for port in ports:
                lag = lags[port]
                times = free[port]
                index = bisect_left(times, to - lag, following[port])
                if index < counts[port] and times[index] + lag == to:
                    holders.append(port)
                    request[port] = index
                    following[port] = index + 1
                    at[port] = never
                else:
                    following[port] = index
                    at[port] = target[port] = times[index] + lag if index < counts[port] else never

        holders = []
        time = collisions[0]
        jump(time)
        while True:
            # Arbitration, lowest expander wins a bank
            taken = 0
            losers = []
            for port in holders:
                index = request[port]
                bit = 1 << banks[port][index]
                if taken & bit:
                    losers.append(port)
                    continue
                taken |= bit
                lag = lags[port]
                if time != free[port][index] + lag:
                    late[port][index] = time
                index += 1
                if index >= counts[port]:
                    at[port] = target[port] = never
                    continue
                if index in chains[port]:
                    load = expanders[port].first_ready(index, time, lag)
                else:
                    load = ready[port][index] + lag
                at[port] = load if load > time else time + 1
                target[port] = free[port][index] + lag
            if losers:
                holders = losers
                stalls.append(time)
                time += 1
                continue

            # Loads for the next cycle
            following_time = time + 1
            in_step = True
            holders = []
            for port in ports:
                load = at[port]
                if load <= following_time:
                    holders.append(port)
                    request[port] = following[port]
                    following[port] += 1
                    at[port] = never
                    if following_time != target[port]:
                        in_step = False
                elif load != target[port]:
                    in_step = False

            # Back in step with free running: skip to the next collision
            if in_step:
                position = bisect_left(collisions, following_time)
                if position == len(collisions):
                    break
                time = collisions[position]
                if time > following_time:
                    jump(time)
                continue
            if not holders:
                earliest = min(at)
                if earliest == never:
                    break
                time = earliest - 1
                continue
            time = following_time
        return late, stalls


@dataclass
class PhaseResult:
    phase: int
    length: int
    gap: int
    list_lengths: list
    worst_tail: int = 0
    worst_skew: tuple = (0,) * PORTS
    worst_port: int = -1
    backlog_growth: bool = False
    growth_port: int = -1
    growth_skew: tuple = (0,) * PORTS
    headroom: int = 0

    def as_json(self):
        return {"phase": self.phase, "length": self.length, "gap": self.gap,
                "list_lengths": list(self.list_lengths),
                "worst_tail_cycles": self.worst_tail,
                "worst_skew": list(self.worst_skew),
                "backlog_growth": self.backlog_growth}


@dataclass
class Report:
    accepted: bool
    messages: list
    phases: list
    vectors: int = 0
    simulated: int = 0

    def as_json(self):
        return {"accepted": self.accepted, "messages": list(self.messages),
                "phases": [result.as_json() for result in self.phases]}


def _consistency(program):
    """Format-level rules that the cycle model relies on."""
    messages = []
    structural = False
    phases = program.phases
    for phase in range(phases):
        expected = max(0, program.lengths[(phase - 1) % phases] - program.lengths[phase])
        if program.gaps[phase] != expected:
            messages.append(f"phase {phase}: gap {program.gaps[phase]} does not match the "
                            f"frame lengths (expected {expected})")
    for phase in range(phases):
        length = program.lengths[phase]
        written = {}
        for port in range(PORTS):
            faults = {}
            for index, word in enumerate(program.lists[port][phase]):
                _, source, dest_port, dest_slot = decode(word)
                copy = (f"word {index} ({word:05x}: slot {source} to port {dest_port} "
                        f"slot {dest_slot})")
                if not parity_ok(word):
                    faults.setdefault("with a parity error", []).append(copy)
                if source >= length or dest_slot >= length:
                    faults.setdefault(f"outside the frame length {length}", []).append(copy)
                    structural = True
                    continue
                key = (dest_port, dest_slot)
                if key in written:
                    faults.setdefault("on a destination slot written twice in the phase",
                                      []).append(copy)
                written[key] = port
            for fault, copies in faults.items():
                more = f" and {len(copies) - 1} more" if len(copies) > 1 else ""
                messages.append(f"phase {phase} port {port}: copy {fault}, {copies[0]}{more}")
    return messages, structural


class _Sweep:
    """Worst cases over a run of lag vectors, per phase."""

    def __init__(self, crossbar):
        phases = crossbar.steps.phases
        self.tail = [(0, (0,) * PORTS, -1)] * phases
        self.growth = [None] * phases
        self.headroom = [0] * phases
        self.simulated = 0

    def merge(self, other):
        """Fold in a later run; ties keep the earlier vector."""
        for phase, worst in enumerate(other.tail):
            if worst[0] > self.tail[phase][0]:
                self.tail[phase] = worst
            if self.growth[phase] is None:
                self.growth[phase] = other.growth[phase]
            self.headroom[phase] = max(self.headroom[phase], other.headroom[phase])
        self.simulated += other.simulated


def _sweep(crossbar, vectors):
    steps = crossbar.steps
    phases = steps.phases
    result = _Sweep(crossbar)
    lasts = [[(port, expander.step_last[step], expander.free[expander.step_last[step]])
              for port, expander in enumerate(crossbar.expanders)
              if expander.step_last[step] >= 0]
             for step in range(steps.count)]
    back = steps.repeat * phases
    growth_steps = range(max(back + phases, steps.count - phases), steps.count)

    for lags in vectors:
        late, stalls = crossbar.simulate(lags)
        if stalls:
            result.simulated += 1
        latest_frame = max(lags)

        finish = []
        for step in range(steps.count):
            ends = {}
            for port, index, free in lasts[step]:
                ends[port] = late[port].get(index, free + lags[port])
            finish.append(ends)

        # Tail and stall headroom per step
        for step in range(steps.count):
            ends = finish[step]
            if not ends:
                continue
            phase = steps.phase[step]
            port = max(ends, key=lambda key: (ends[key], -key))
            written = ends[port] + crossbar.timing.write_cycles
            tail = max(0, written - (steps.last_slot[step] + latest_frame))
            if tail > result.tail[phase][0]:
                result.tail[phase] = (tail, lags, port)
            if stalls:
                begin = steps.begin[step]
                count = (bisect_left(stalls, begin + steps.period[step])
                         - bisect_left(stalls, begin))
                result.headroom[phase] = max(result.headroom[phase], count)

        # Backlog from one emulated cycle to the next
        for step in growth_steps:
            phase = steps.phase[step]
            if result.growth[phase] is not None:
                continue
            now, before = finish[step], finish[step - back]
            shift = steps.last_slot[step] - steps.last_slot[step - back]
            for port in sorted(now):
                if port in before and now[port] - shift > before[port] + steps.jitter:
                    result.growth[phase] = (port, lags)
                    break
    return result


_shared = None


def _sweep_part(bounds):
    crossbar, vectors = _shared
    return _sweep(crossbar, vectors[bounds[0]:bounds[1]])


def _parallel_sweep(crossbar, vectors, jobs):
    """Split the sweep over forked workers; fall back to one process."""
    global _shared
    work = sum(expander.count for expander in crossbar.expanders) * len(vectors)
    if jobs > 1 and work > 4_000_000:
        try:
            context = multiprocessing.get_context("fork")
        except ValueError:
            context = None
        if context is not None:
            parts = jobs * 4
            edges = [len(vectors) * part // parts for part in range(parts + 1)]
            _shared = (crossbar, vectors)
            try:
                with context.Pool(jobs) as pool:
                    pieces = pool.map(_sweep_part, list(zip(edges, edges[1:])))
            finally:
                _shared = None
            total = pieces[0]
            for piece in pieces[1:]:
                total.merge(piece)
            return total
    return _sweep(crossbar, vectors)


def default_jobs():
    return max(1, min(8, os.cpu_count() or 1))


def check(program, timing=None, jobs=1):
    timing = timing or Timing()
    results = [PhaseResult(phase, program.lengths[phase], program.gaps[phase],
                           program.list_lengths(phase)) for phase in range(program.phases)]
    messages, structural = _consistency(program)
    if structural:
        return Report(False, messages, results)

    crossbar = Crossbar(program, timing)
    vectors = skew.vectors(crossbar.window, timing.random_skews, timing.seed)
    sweep = _parallel_sweep(crossbar, vectors, jobs)
    budget = timing.tail_budget

    # Verdicts
    for result in results:
        phase = result.phase
        result.worst_tail, result.worst_skew, result.worst_port = sweep.tail[phase]
        result.headroom = sweep.headroom[phase]
        if sweep.growth[phase] is not None:
            result.backlog_growth = True
            result.growth_port, result.growth_skew = sweep.growth[phase]
        if result.worst_tail > budget:
            messages.append(f"phase {phase} port {result.worst_port}: tail of "
                            f"{result.worst_tail} cycles exceeds the {budget}-cycle budget at "
                            f"skew {list(result.worst_skew)}")
        if result.backlog_growth:
            messages.append(f"phase {phase} port {result.growth_port}: backlog grows from "
                            f"cycle to cycle at skew {list(result.growth_skew)}")
        capacity = timing.capacity(result.length)
        limit = min(LIST_WORDS, capacity - timing.handover - result.headroom)
        for port, count in enumerate(result.list_lengths):
            if count > limit:
                messages.append(f"phase {phase} port {port}: {count} copies exceed the limit "
                                f"of {limit} (list memory {LIST_WORDS}, {capacity} cycles per "
                                f"frame less {timing.handover} of step hand-over and "
                                f"{result.headroom} stall cycles of headroom)")
    return Report(not messages, messages, results, len(vectors), sweep.simulated)
