#!/usr/bin/env python3
# Writes the program pairs of the paused swap scenarios (python3 make_swap_cases.py [folder])
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from make_cases import mixed, write  # noqa: E402

# Frame lengths per phase before and after the swap. Every pair changes P and the length
# of phase 0, and the readers move, so each frame tells the two programs apart.
PAIRS = {
    "p1": ((24,), (16, 40)),
    "p2": ((32, 12), (20, 8, 28)),
    "p3": ((16, 28, 12), (36,)),
    "p4": ((12, 20, 16, 24), (28, 10)),
}


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
    for name, (before, after) in PAIRS.items():
        write(root / "paused_swap" / name / "a", mixed(before, lambda slot, phase: (slot + phase) % 7))
        write(root / "paused_swap" / name / "b", mixed(after, lambda slot, phase: (slot + 2 * phase + 3) % 7))


if __name__ == "__main__":
    main()
