"""Bank-aware copy order from a greedy schedule at zero skew."""

from .program import PORTS


def bank(copy):
    return copy.dest_port * 4 + (copy.dest_slot & 3)


class _Schedule:
    def __init__(self, copies, length, timing):
        header, slots, _ = timing.frame_times(length, 0)
        start = header + timing.header_start_cycles + timing.start_pipe
        self.ready_of = [max(slots[slot] + timing.expander_pipe, start) for slot in range(length)]
        self.remaining = [sorted(port_copies, key=lambda copy: (copy.source_slot, copy.dest_port,
                                                                copy.dest_slot))
                          for port_copies in copies]
        self.contention = [0] * 32
        for port_copies in copies:
            for copy in port_copies:
                self.contention[bank(copy)] += 1

    def ready(self, port, time):
        """Number of leading copies of `port` whose source slot is in by `time`."""
        ready_of = self.ready_of
        remaining = self.remaining[port]
        count = 0
        while count < len(remaining) and ready_of[remaining[count].source_slot] <= time:
            count += 1
        return count

    def pick(self, port, count, taken):
        """Earliest source slot on a free bank, then the most contended bank."""
        remaining = self.remaining[port]
        best = None
        for index in range(count):
            copy = remaining[index]
            if best is not None and copy.source_slot != remaining[best].source_slot:
                break
            target = bank(copy)
            if target in taken:
                continue
            if best is None or self.contention[target] > self.contention[bank(remaining[best])]:
                best = index
        return best

    def choices(self, port, count):
        """Best copy for every bank this port could issue now, in preference order."""
        remaining = self.remaining[port]
        per_bank = {}
        for index in range(count):
            target = bank(remaining[index])
            if target not in per_bank:
                per_bank[target] = index
        return sorted(per_bank.items(),
                      key=lambda item: (remaining[item[1]].source_slot, -self.contention[item[0]]))

    def assign(self, loaders, time):
        counts = {port: self.ready(port, time) for port in loaders}
        chosen = {}
        owner = {}
        for port in loaders:
            index = self.pick(port, counts[port], owner)
            if index is not None:
                chosen[port] = index
                owner[bank(self.remaining[port][index])] = port

        # Augmenting paths for expanders left without a free bank
        for port in loaders:
            if port in chosen:
                continue
            options = {candidate: self.choices(candidate, counts[candidate])
                       for candidate in loaders}
            visited = set()

            def augment(candidate):
                for target, index in options[candidate]:
                    if target in visited:
                        continue
                    visited.add(target)
                    holder = owner.get(target)
                    if holder is None or augment(holder):
                        previous = chosen.get(candidate)
                        if previous is not None:
                            old = bank(self.remaining[candidate][previous])
                            if owner.get(old) == candidate:
                                del owner[old]
                        chosen[candidate] = index
                        owner[target] = candidate
                        return True
                return False

            augment(port)

        # A port with ready copies must still present one, even into a collision.
        for port in loaders:
            if port not in chosen:
                chosen[port] = self.pick(port, counts[port], {})
        return chosen


def order_phase(copies, length, timing):
    """Return the copies of every expander for one phase in issue order."""
    schedule = _Schedule(copies, length, timing)
    remaining = schedule.remaining
    ordered = [[] for _ in range(PORTS)]
    held = [None] * PORTS
    blocked = False
    time = min((schedule.ready_of[port_copies[0].source_slot]
                for port_copies in remaining if port_copies), default=0)

    while any(remaining) or any(copy is not None for copy in held):
        if not blocked:
            loaders = [port for port in range(PORTS) if held[port] is None and remaining[port]
                       and schedule.ready_of[remaining[port][0].source_slot] <= time]
            for port, index in sorted(schedule.assign(loaders, time).items()):
                copy = remaining[port].pop(index)
                schedule.contention[bank(copy)] -= 1
                held[port] = copy
                ordered[port].append(copy)

        # Crossbar at this cycle
        taken = set()
        blocked = False
        for port in range(PORTS):
            if held[port] is None:
                continue
            target = bank(held[port])
            if target in taken:
                blocked = True
                continue
            taken.add(target)
            held[port] = None
        if blocked or any(copy is not None for copy in held):
            time += 1
            continue
        waiting = [schedule.ready_of[port_copies[0].source_slot]
                   for port_copies in remaining if port_copies]
        time = max(time + 1, min(waiting)) if waiting else time + 1
    return ordered
