#!/usr/bin/env python3
# Writes the step rule cases of the top-level testbench (python3 make_step_cases.py [folder])
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from make_cases import mixed, write  # noqa: E402

PORTS = 8

# One source slot in four is read, so every list ends well before the deadline
LIGHT_SPACING = 4


def light(lengths):
    drivers, readers = [], []
    for phase, length in enumerate(lengths):
        for port in range(PORTS):
            for slot in range(length):
                net = f"n{port}_{slot}_{phase}"
                drivers.append((net, port, slot, phase))
                if slot % LIGHT_SPACING == 0:
                    readers.append((net, (port + 1 + (slot + phase) % 7) % PORTS, slot, phase))
    return drivers, readers


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
    folder = root / "step_rules"
    write(folder / "l9_44", light((9, 44)))
    write(folder / "l8_128", light((8, 128)))
    write(folder / "l48", light((48, 48, 48, 48)))
    write(folder / "l8", mixed((8, 8, 8, 8), lambda slot, phase: (slot + phase) % 7))


if __name__ == "__main__":
    main()
