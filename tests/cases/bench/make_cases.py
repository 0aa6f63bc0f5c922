#!/usr/bin/env python3
# Writes the driver and reader lists of the top-level testbench (python3 make_cases.py [folder])
import csv
import sys
from pathlib import Path

HEADER = ["net", "port", "slot", "phase"]


def shifted(phases, length, shift, skip=()):
    """Net (p, s, k) read by port p + 1 + shift(s, k) at slot s, less the skipped destinations."""
    drivers, readers = [], []
    for phase in range(phases):
        for port in range(8):
            for slot in range(length):
                net = f"n{port}_{slot}_{phase}"
                drivers.append((net, port, slot, phase))
                reader = (port + 1 + shift(slot, phase)) % 8
                if (reader, slot, phase) not in skip:
                    readers.append((net, reader, slot, phase))
    return drivers, readers


def smoke_short():
    # Phase 0 fans slot 15 of port 0 out to every board
    drivers, readers = [], []
    for port in range(8):
        for slot in range(16):
            net = f"a{port}_{slot}"
            drivers.append((net, port, slot, 0))
            if slot < 15:
                readers.append((net, (port + 1 + slot % 7) % 8, slot, 0))
    readers.extend(("a0_15", port, 15, 0) for port in range(8))
    for port in range(8):
        for slot in range(16):
            net = f"b{port}_{slot}"
            drivers.append((net, port, slot, 1))
            readers.append((net, (port + 5) % 8, slot, 1))
    return drivers, readers


def full_rate():
    return shifted(1, 128, lambda slot, phase: slot % 7)


def last_slot():
    drivers, readers = [], []
    for port in range(8):
        for slot in range(127):
            net = f"n{port}_{slot}"
            drivers.append((net, port, slot, 0))
            readers.append((net, (port + 1) % 8, slot, 0))
    drivers.append(("tail", 0, 127, 0))
    readers.extend(("tail", port, 127, 0) for port in range(8))
    return drivers, readers


def stale(phases):
    # Program b no longer names slot 9 of port 3 in any phase
    skip = {(3, 9, phase) for phase in range(phases)}
    a = shifted(phases, 16, lambda slot, phase: phase)
    b = shifted(phases, 16, lambda slot, phase: phase, skip)
    return a, b


# Ports 0 and 1 each copy every slot to ports 2 and 3, into the same bank
# column. At zero skew the compiler's port rotation keeps them apart, a lag of
# one core cycle makes them meet. Two copies per slot leave one cycle in three
# to absorb the stalls.
def skew_collide():
    drivers, readers = [], []
    for slot in range(64):
        drivers.append((f"a{slot}", 0, slot, 0))
        drivers.append((f"b{slot}", 1, slot, 0))
        for port in (2, 3):
            readers.append((f"a{slot}", port, slot, 0))
            readers.append((f"b{slot}", port, slot + 64, 0))
    return drivers, readers


# Pattern k puts ports 0 to k-1 on one bank (port k mod 8, column 0) for four
# source slots in a row, so k requests meet there when the slots arrive
def collisions():
    drivers, readers = [], []
    for port in range(8):
        for slot in range(64):
            drivers.append((f"n{port}_{slot}", port, slot, 0))
    for k in range(2, 9):
        dest_port = k % 8
        index = 0
        for offset in range(4):
            slot = 8 * (k - 2) + offset
            for port in range(k):
                readers.append((f"n{port}_{slot}", dest_port, 4 * index, 0))
                index += 1
    return drivers, readers


def traffic_p4():
    return shifted(4, 16, lambda slot, phase: (slot + phase) % 7)


# Step, program and frame-count scenarios

def mixed(lengths, shift, skip=()):
    """As shifted, with its own frame length in every phase."""
    drivers, readers = [], []
    for phase, length in enumerate(lengths):
        for port in range(8):
            for slot in range(length):
                net = f"n{port}_{slot}_{phase}"
                drivers.append((net, port, slot, phase))
                reader = (port + 1 + shift(slot, phase)) % 8
                if (reader, slot, phase) not in skip:
                    readers.append((net, reader, slot, phase))
    return drivers, readers


def parity():
    return shifted(2, 32, lambda slot, phase: (slot + phase) % 7)


# 128 to 32 and 128 to 64 need the spacing gap, and so do the swap boundary
# (64 to 24) and the wrap of the second program (40 to 24)
def mixed_lengths():
    a = mixed((128, 32, 128, 64), lambda slot, phase: (slot + phase) % 7)
    b = mixed((24, 112, 40), lambda slot, phase: (slot + 2 * phase) % 7)
    return a, b


# The second program drops an early and a late source slot of port 3 in phase 3
def late_step():
    a = shifted(4, 128, lambda slot, phase: (slot + phase) % 7)
    b = shifted(4, 128, lambda slot, phase: (slot + phase) % 7, {(3, 2, 3), (3, 120, 3)})
    return a, b


# Every destination changes source, so each frame tells the two programs apart
def swap_skew():
    a = shifted(1, 128, lambda slot, phase: slot % 7)
    b = shifted(1, 128, lambda slot, phase: (slot + 3) % 7, {(3, 9, 0)})
    return a, b


def write(folder, lists):
    folder.mkdir(parents=True, exist_ok=True)
    for name, rows in zip(("drivers.csv", "readers.csv"), lists):
        with open(folder / name, "w", newline="") as f:
            out = csv.writer(f, lineterminator="\n")
            out.writerow(HEADER)
            out.writerows(rows)


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
    write(root / "smoke_short", smoke_short())
    write(root / "full_rate", full_rate())
    write(root / "last_slot", last_slot())
    for phases in (1, 4):
        a, b = stale(phases)
        write(root / f"stale_p{phases}" / "a", a)
        write(root / f"stale_p{phases}" / "b", b)
    write(root / "skew_collide", skew_collide())
    write(root / "collisions", collisions())
    write(root / "traffic_p4", traffic_p4())
    write(root / "parity", parity())
    for name, (a, b) in (("mixed_lengths", mixed_lengths()), ("late_step", late_step()),
                         ("swap_skew", swap_skew())):
        write(root / name / "a", a)
        write(root / name / "b", b)


if __name__ == "__main__":
    main()
