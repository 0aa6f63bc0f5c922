#!/usr/bin/env python3
"""Build and run scenarios of the top-level testbench under Verilator or Icarus."""
import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "bench"

# Image layout read by the reference model
IMAGE_LENGTH_BASE = 16
IMAGE_GAP_BASE = 32
IMAGE_COUNT_BASE = 64
IMAGE_WORD_BASE = 256
PORTS, PHASES, LIST_WORDS = 8, 16, 384

# Scenario: program lists (folder, phases), plusargs, simulated time limit in us
SCENARIOS = {
    "smoke_short": ([("smoke_short", 2)], ["+steps=30"], 1500),
    "full_rate": ([("full_rate", 1)], ["+steps=34"], 1500),
    "last_slot": ([("last_slot", 1)], ["+steps=16"], 1500),
    "stale_p1": ([("stale_p1/a", 1), ("stale_p1/b", 1)], ["+steps=16"], 1500),
    "stale_p4": ([("stale_p4/a", 4), ("stale_p4/b", 4)], ["+steps=48"], 1500),
    "skew_collide": ([("skew_collide", 1)], ["+steps=24"], 1500),
    "collisions": ([("collisions", 1)], ["+steps=24"], 1500),
    "faults": ([("traffic_p4", 4)], ["+steps=24", "+first_phase=2"], 3000),
    "resets": ([("traffic_p4", 4)], ["+steps=16"], 4000),
    # Program parity, late steps, frame lengths, swap under skew, frame count per cycle
    "parity": ([("parity", 2), ("parity", 2)], ["+steps=12"], 1500),
    "late_step": ([("late_step/a", 4), ("late_step/b", 4)], ["+steps=8"], 1500),
    "mixed_lengths": ([("mixed_lengths/a", 4), ("mixed_lengths/b", 3)], ["+steps=16"], 1500),
    "swap_skew": ([("swap_skew/a", 1), ("swap_skew/b", 1)], ["+steps=12"], 1500),
    "swap_skew_80": ([("swap_skew/a", 1), ("swap_skew/b", 1)], ["+steps=12", "+lag_ps=80000"], 1500),
    "frames_extra": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "frames_short": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "frames_slip2": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "frames_extra_last": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    # Resets alone with an access right after each, host reset in a load, reference loss
    "reset_first": ([("traffic_p4", 4)], ["+steps=16"], 5000),
    "host_load": ([("stale_p4/a", 4), ("stale_p4/b", 4)], ["+steps=48"], 2500),
    "ref_loss": ([("traffic_p4", 4)], ["+steps=16"], 4000),
    "relink": ([("traffic_p4", 4)], ["+steps=16"], 9000),
    "both_sides_reset": ([("traffic_p4", 4)], ["+steps=16"], 3000),
    # Collisions from a hand-ordered program and in the densest order the compiler accepts,
    # a backlogged hand-over at the per-port limit, one slot per frame at full rate
    "collide_program": ([("collide_program.nxprog", 3)], ["+steps=36"], 1500),
    "collide_dense": ([("collide_dense", 1)], ["+steps=34"], 1500),
    "backlog_handover": ([("backlog/light.nxprog", 1), ("backlog/limit.nxprog", 1)], ["+steps=112"], 2500),
    "backlog_start": ([("backlog/limit.nxprog", 1)], ["+steps=16"], 1500),
    "l1_full_rate": ([("l1_full_rate", 1)], ["+steps=2000"], 2500),
    "l2_full_rate": ([("l2_full_rate", 1)], ["+steps=2000"], 2500),
    # Link recovery: a side restart, one partner's lock loss, one port broken both ways
    "side_restart": ([("traffic_p4", 4)], ["+steps=16"], 2000),
    "partner_lock_loss": ([("traffic_p4", 4)], ["+steps=16"], 1500),
    "port_drop_both": ([("full_rate", 1)], ["+steps=16", "+partner5_train_ns=150000"], 1500),
    # Link recovery blocks from the pins: the deskew frame after a recovery lost or with a bad
    # CRC, fill after dead taps in the image's sweep, word alignment on a slipping lane
    "deskew_lost": ([("traffic_p4", 4)], ["+steps=8", "+partner1_resume_fault=drop"], 1500),
    "deskew_crc": ([("traffic_p4", 4)], ["+steps=8", "+partner6_resume_fault=crc"], 1500),
    "dead_tap": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "align_timeout": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    # Every partner starts frames as soon as its own link allows them, full frames
    "staggered_start": ([("full_rate", 1)], ["+steps=16", "+staggered_start"], 600),
    # Bus answers to bad accesses, the idle timeout, a swap cancelled by a core reset
    "registers": ([("late_step/a", 4)], ["+steps=8"], 3000),
    # Host FIFO flags that change at every byte, in a program load and in register reads
    "host_flags": ([("stale_p4/a", 4), ("stale_p4/b", 4)], ["+steps=16", "+host_flag_seed=7"], 2500),
    "right_divider": ([("traffic_p4", 4)], ["+steps=16"], 2000),
    # Silent ports, late and wrong-length frames, ports that restart their numbering
    "silent_port": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "silent_port_gap": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "silent_port_first": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "silent_port_alone": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "late_frames": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "majority_behind": ([("traffic_p4", 4)], ["+steps=16"], 1500),
    "majority_behind_2": ([("traffic_p4", 4)], ["+steps=16", "+restart_lag=2"], 1500),
    "minority_behind": ([("traffic_p4", 4)], ["+steps=16"], 1500),
    "minority_behind_2": ([("traffic_p4", 4)], ["+steps=16", "+restart_lag=2"], 1500),
    # A majority one step behind or ahead, the hold limit, L = 1 and 128 against L = 16, and a
    # minority's agreeing headers in a step the others left
    "majority_one_behind": ([("traffic_p4", 4)], ["+steps=16"], 1500),
    "majority_one_ahead": ([("traffic_p4", 4)], ["+steps=16"], 1500),
    "hold_limit": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "length_extremes": ([("traffic_p4", 4)], ["+steps=8", "+partner1_short_length=1", "+partner6_long_length=128"],
                        1500),
    "vote_minority": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    # Egress wait: latency after a step with no frame, one held on the hold limit, and every
    # port one step ahead, each before a shorter phase
    "wait_missed_40_8": ([("egress_wait/l40_8", 4)], ["+steps=8"], 1500),
    "wait_held_40_8": ([("egress_wait/l40_8", 4)], ["+steps=8"], 1500),
    "wait_ahead_40_8": ([("egress_wait/l40_8", 4)], ["+steps=8"], 1500),
    "wait_missed_128_32": ([("egress_wait/l128_32", 4)], ["+steps=8"], 1500),
    "wait_held_128_32": ([("egress_wait/l128_32", 4)], ["+steps=8"], 1500),
    "wait_ahead_128_32": ([("egress_wait/l128_32", 4)], ["+steps=8"], 1500),
    # Late mask at the deadline: lists that end on consecutive cycles around it
    "late_mask_edge": ([("late_edge/light.nxprog", 1), ("late_edge/edge.nxprog", 1)], ["+steps=12"], 1500),
    # Step rules: a frame of the next, longer step ending after the step it left, a stray frame
    # while every board pauses, a mismatch in the hold count, a drop as an expander starts at a
    # window close and at the hold limit, a link lost inside a frame
    "early_end_long": ([("step_rules/l9_44", 2)], ["+steps=8"], 1500),
    "early_end_long_p4": ([("egress_wait/l40_8", 4)], ["+steps=8"], 1500),
    "pause_extra_crc": ([("egress_wait/l40_8", 4)], ["+steps=8"], 1500),
    "pause_extra_cycle": ([("egress_wait/l40_8", 4)], ["+steps=8"], 1500),
    "hold_mismatch_8": ([("step_rules/l8", 4)], ["+steps=8"], 1500),
    "hold_mismatch_16": ([("traffic_p4", 4)], ["+steps=8"], 1500),
    "drop_at_close_16": ([("traffic_p4", 4)], ["+steps=8"], 2500),
    "drop_at_close_48": ([("step_rules/l48", 4)], ["+steps=8"], 2500),
    "drop_at_hold": ([("step_rules/l48", 4)], ["+steps=8"], 2500),
    "link_lost_frame": ([("step_rules/l8_128", 2)], ["+steps=8"], 4000),
    # Swap that changes P and L while every board pauses after a cycle, from each P to another
    "paused_swap_p1": ([("paused_swap/p1/a", 1), ("paused_swap/p1/b", 2)], ["+steps=4"], 1500),
    "paused_swap_p2": ([("paused_swap/p2/a", 2), ("paused_swap/p2/b", 3)], ["+steps=4"], 1500),
    "paused_swap_p3": ([("paused_swap/p3/a", 3), ("paused_swap/p3/b", 1)], ["+steps=4"], 1500),
    "paused_swap_p4": ([("paused_swap/p4/a", 4), ("paused_swap/p4/b", 2)], ["+steps=4"], 1500),
    # Host reset across a block write, purged 3.2 to 3.5 us after the request's status; board
    # reset with a swap pending, with and without a core clock edge before the PLL stops, and
    # the link LED dark through it
    "host_reset_cut": ([("traffic_p4", 4)], ["+steps=8"], 2500),
    "board_reset_swap": ([("traffic_p4", 4)], ["+steps=8"], 3000),
    # Swap pending in a paused cycle while the reference is lost, and behind a relock request
    "ref_loss_swap": ([("paused_swap/p3/a", 3)], ["+steps=8"], 2000),
    "relock_swap": ([("paused_swap/p3/a", 3)], ["+steps=8"], 2500),
}
IO_MODELS = "io_models"

# The netlist is synthesized without FAST_SIM, so its clock start-up takes about 1.1 ms
# longer than the RTL's
NETLIST_START_US = 1500


class Failure(Exception):
    pass


def run(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise Failure(f"timed out after {timeout} s, see {log}")
    return result.returncode


# Programs

def compile_program(folder, phases, output, timeout):
    lists = CASES / folder
    for name in ("drivers.csv", "readers.csv"):
        if not (lists / name).is_file():
            raise Failure(f"missing {lists / name}")
    env = dict(os.environ, PYTHONPATH=str(ROOT / "tools"))
    log = output.with_suffix(".log")
    code = run([sys.executable, "-m", "nxc", "compile", "--drivers", str(lists / "drivers.csv"),
                "--readers", str(lists / "readers.csv"), "--phases", str(phases), "-o", str(output)],
               log, timeout, env=env)
    if code != 0:
        raise Failure(f"compiler refused {folder} (exit {code}), see {log}")
    return output


# Programs ordered by hand are taken as they are, without the compiler
def copy_program(case, phases, output):
    source = CASES / case
    if not source.is_file():
        raise Failure(f"missing {source}")
    shutil.copyfile(source, output)
    program = read_program(output)
    if program[0] != phases:
        raise Failure(f"{case} holds {program[0]} phases, the scenario expects {phases}")
    return output


# A program that must sit exactly at the compiler's per-port limit
AT_LIMIT = ("backlog/limit.nxprog",)


def check_at_limit(case, program):
    sys.path.insert(0, str(ROOT / "tools"))
    from nxc import model
    timing = model.Timing()
    _, lengths, _, lists = program
    for (expander, phase), words in lists.items():
        if not words:
            continue
        limit = min(LIST_WORDS, timing.capacity(lengths[phase]) - timing.handover)
        if len(words) != limit:
            raise Failure(f"{case}: expander {expander} phase {phase} holds {len(words)} copies, "
                          f"the per-port limit is {limit} (python3 tests/cases/bench/make_load_cases.py "
                          f"writes the program again)")


def read_program(path):
    """Parse a program file: P, (L, gap) per phase and the copy lists."""
    tokens = []
    for line in Path(path).read_text().splitlines():
        tokens.extend(line.split("#", 1)[0].split())
    if tokens[:2] != ["nxprog", "1"]:
        raise Failure(f"{path}: not a program file")
    position = 2

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    if take() != "phases":
        raise Failure(f"{path}: phases line missing")
    phases = int(take())
    lengths, gaps = [0] * PHASES, [0] * PHASES
    for _ in range(phases):
        if take() != "phase":
            raise Failure(f"{path}: phase line missing")
        phase = int(take())
        take()
        lengths[phase] = int(take())
        take()
        gaps[phase] = int(take())
    lists = {}
    while True:
        word = take()
        if word == "end":
            break
        if word != "list":
            raise Failure(f"{path}: unexpected {word}")
        expander, phase, count = int(take()), int(take()), int(take())
        lists[(expander, phase)] = [int(take(), 16) for _ in range(count)]
    return phases, lengths, gaps, lists


def write_image(program, output):
    phases, lengths, gaps, lists = program
    image = [0] * (IMAGE_WORD_BASE + PORTS * PHASES * LIST_WORDS)
    image[0] = phases
    for phase in range(PHASES):
        image[IMAGE_LENGTH_BASE + phase] = lengths[phase]
        image[IMAGE_GAP_BASE + phase] = gaps[phase]
    for (expander, phase), words in lists.items():
        image[IMAGE_COUNT_BASE + expander * PHASES + phase] = len(words)
        base = IMAGE_WORD_BASE + (expander * PHASES + phase) * LIST_WORDS
        image[base:base + len(words)] = words
    output.write_text("".join(f"{value:08x}\n" for value in image))


def destinations(program):
    """Destination (port, slot, phase) of every copy word."""
    named = set()
    for (_, phase), words in program[3].items():
        for word in words:
            named.add(((word >> 7) & 7, word & 0x7F, phase))
    return named


def program_path(folder, case):
    return folder / (case.replace("/", "_").removesuffix(".nxprog") + ".nxprog")


def prepare(scenario, folder, timeout, dut):
    lists, plusargs, limit_us = SCENARIOS[scenario]
    if dut == "netlist":
        limit_us += NETLIST_START_US
    folder.mkdir(parents=True, exist_ok=True)
    programs = []
    for index, (case, phases) in enumerate(lists):
        path = program_path(folder, case)
        if case.endswith(".nxprog"):
            copy_program(case, phases, path)
        else:
            compile_program(case, phases, path, timeout)
        program = read_program(path)
        if case in AT_LIMIT:
            check_at_limit(case, program)
        image = path.with_suffix(".hex")
        write_image(program, image)
        programs.append(program)
        plusargs = plusargs + [f"+program_{'ab'[index]}={image}"]
    if len(programs) == 2:
        dropped = sorted(destinations(programs[0]) - destinations(programs[1]))
        if dropped:
            port, slot, _ = dropped[0]
            plusargs += [f"+watch_port={port}", f"+watch_slot={slot}"]
        elif scenario.startswith("stale"):
            raise Failure(f"{scenario}: the second program names every slot of the first")
    return plusargs + [f"+scenario={scenario}", f"+timeout_us={limit_us}"]


# Simulator builds

def rtl_sources():
    files = sorted(glob.glob(str(ROOT / "rtl" / "*.sv")))
    package = str(ROOT / "rtl" / "nx_pkg.sv")
    if package in files:
        files.remove(package)
        files.insert(0, package)
    if str(ROOT / "rtl" / "nx_top.sv") not in files:
        raise Failure("missing RTL: rtl/nx_top.sv")
    return files


def gate_sources(netlist):
    """Installed ECP5 cell models, the project's DP16KD model and the netlist."""
    if not netlist or not Path(netlist).is_file():
        raise Failure(f"missing netlist: {netlist}")
    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Failure("yosys-config not found")
    cells = [f"{datdir}/ecp5/{name}" for name in ("common_sim.vh", "ccu2c_sim.vh")]
    for path in cells:
        if not Path(path).is_file():
            raise Failure(f"missing cell models: {path}")
    return cells + [str(ROOT / "tb" / "gate" / "dp16kd.sv"), str(Path(netlist).resolve())]


def sources(top, dut, netlist=None):
    models = sorted(glob.glob(str(ROOT / "tb" / "models" / "*.sv")))
    if top == "tb_io_models":
        return models + [str(ROOT / "tb" / "tb_io_models.sv")]
    bench = [str(ROOT / "tb" / name) for name in
             ("nx_ref_model.sv", "link_partner.sv", "host_fifo_model.sv")]
    if dut == "model":
        design = [str(ROOT / "tb" / "nx_top_model.sv")]
    elif dut == "netlist":
        design = gate_sources(netlist)
    else:
        design = rtl_sources() + TAIL_MONITOR + [str(ROOT / "tb" / name) for name in
                                                 ("reset_checks.sv", "region_checks.sv")]
    return models + bench + design + [str(ROOT / "tb" / "tb_top.sv")]


# NO_INCLUDES leaves out the installed Diamond flip-flop and I/O buffer wrappers, which
# the netlist does not use
DEFINES = {"rtl": [], "model": ["NX_TOP_MODEL"], "netlist": ["NX_GATE", "NO_INCLUDES"]}


# Line coverage of rtl/ only, the testbench files are switched off in the configuration
COVERAGE_CONFIG = ROOT / "flow" / "coverage.vlt"


def build(sim, top, dut, folder, timeout, coverage=False, build_jobs=None, netlist=None):
    folder.mkdir(parents=True, exist_ok=True)
    files = sources(top, dut, netlist)
    defines = DEFINES[dut]
    log = folder / "build.log"
    if sim == "verilator":
        tool = shutil.which("verilator")
        if not tool:
            raise Failure("verilator not found")
        obj = folder / "obj"
        command = [tool, "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-j", str(build_jobs or min(os.cpu_count() or 1, 8)), "--Mdir", str(obj),
                   "--top-module", top, "-o", top, f"-I{ROOT / 'tb'}"] + [f"+define+{name}" for name in defines]
        if coverage:
            if not COVERAGE_CONFIG.is_file():
                raise Failure(f"missing {COVERAGE_CONFIG}")
            command += ["--coverage-line", str(COVERAGE_CONFIG)]
        command += files
        if dut == "netlist":
            # The netlist gives about 160 MB of C++. At -O1 it compiles in about 4 minutes on
            # three cores against about 30 at the default -Os, and simulates about as fast.
            command[1:1] = ["-MAKEFLAGS", "OPT_FAST=-O1"]
        if run(command, log, timeout) != 0:
            raise Failure(f"Verilator build failed, see {log}")
        return [str(obj / top)]
    tool = shutil.which("iverilog")
    if not tool or not shutil.which("vvp"):
        raise Failure("iverilog or vvp not found")
    image = folder / f"{top}.vvp"
    command = [tool, "-g2012", "-s", top, "-o", str(image), "-I", str(ROOT / "tb")] + \
        [f"-D{name}" for name in defines] + files
    if run(command, log, timeout) != 0:
        raise Failure(f"Icarus build failed, see {log}")
    return ["vvp", "-n", str(image)]


def simulate(command, plusargs, log, timeout):
    code = run(command + plusargs, log, timeout)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if errors:
        raise Failure(f"{len(errors)} error lines, first: {errors[0]}")
    if code != 0:
        raise Failure(f"simulator exit code {code}, see {log}")
    if not re.search(r"^PASS\b", text, re.M):
        raise Failure(f"no PASS line, see {log}")


# Copy tail check against the compiler's cycle model

TAIL_MONITOR = [str(ROOT / "tb" / "tail_monitor.sv")]
TAIL_SCENARIOS = ("full_rate", "collisions", "skew_collide", "collide_program", "collide_dense",
                  "backlog_handover", "backlog_start", "l1_full_rate", "l2_full_rate")
TAIL_OPTIONS = {"collide_program": ["--late-steps", "8"], "backlog_handover": ["--handovers", "100"]}


def tail_plusargs(name, dut, folder):
    if dut != "rtl" or name not in TAIL_SCENARIOS:
        return []
    return [f"+tail_log={folder / 'tail.log'}"]


def check_tail(name, dut, folder, timeout):
    if not tail_plusargs(name, dut, folder):
        return
    programs = [program_path(folder, case) for case, _ in SCENARIOS[name][0]]
    log = folder / "check_tail.log"
    code = run([sys.executable, str(ROOT / "tb" / "check_tail.py"), str(folder / "tail.log")]
               + [str(path) for path in programs] + TAIL_OPTIONS.get(name, []), log, timeout)
    print(log.read_text(errors="replace"), end="", flush=True)
    if code != 0:
        raise Failure(f"copy tail check failed (exit {code}), see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenarios", nargs="+",
                        help=f"names from {', '.join([IO_MODELS] + list(SCENARIOS))}, or all")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--build", default=os.environ.get("NX_TB_BUILD"),
                        help="build folder (default: $NX_TB_BUILD)")
    parser.add_argument("--dut", choices=("rtl", "model", "netlist"), default="rtl",
                        help="model runs the behavioural stand-in for nx_top, netlist the gate-level netlist")
    parser.add_argument("--netlist", help="Verilog netlist of nx_top for --dut netlist")
    parser.add_argument("--plant", default="",
                        help="fault planted in the stand-in (slot, mask, latency, skew)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    parser.add_argument("--jobs", type=int, default=1, help="scenarios run side by side")
    parser.add_argument("--coverage", action="store_true",
                        help="Verilator line coverage of rtl/, coverage.dat in each scenario's folder")
    parser.add_argument("--build-jobs", type=int, default=None,
                        help="compile jobs of the Verilator build (default: cores, at most 8)")
    args = parser.parse_args()
    if not args.build:
        parser.error("give --build or set NX_TB_BUILD")
    if args.coverage and args.sim != "verilator":
        parser.error("--coverage needs --sim verilator")
    if (args.dut == "netlist") != bool(args.netlist):
        parser.error("--netlist goes with --dut netlist")
    names = list(SCENARIOS) if args.scenarios == ["all"] else args.scenarios
    build_root = Path(args.build).resolve()

    binaries = {}

    def run_one(name):
        label = f"{name} {args.sim} {args.dut}" + (f" plant={args.plant}" if args.plant else "")
        started = time.monotonic()
        try:
            if name != IO_MODELS and name not in SCENARIOS:
                raise Failure("unknown scenario")
            top = "tb_io_models" if name == IO_MODELS else "tb_top"
            key = (top, args.dut)
            variant = f"{args.sim}-{top}-{args.dut}" + ("-coverage" if args.coverage else "")
            with build_lock:
                if key not in binaries:
                    binaries[key] = build(args.sim, top, args.dut, build_root / variant, args.timeout,
                                          args.coverage, args.build_jobs, args.netlist)
            folder = build_root / "runs" / f"{name}-{args.sim}-{args.dut}"
            folder.mkdir(parents=True, exist_ok=True)
            plusargs = [] if name == IO_MODELS else prepare(name, folder, args.timeout, args.dut)
            if args.plant:
                plusargs.append(f"+model_fault={args.plant}")
            plusargs += tail_plusargs(name, args.dut, folder)
            # Old data must not stand in for a run that wrote none
            if args.coverage:
                (folder / "coverage.dat").unlink(missing_ok=True)
                plusargs.append(f"+verilator+coverage+file+{folder / 'coverage.dat'}")

            # The tail check runs after a failed simulation too, so that both are reported
            try:
                simulate(binaries[key], plusargs, folder / "sim.log", args.timeout)
            except Failure as error:
                try:
                    check_tail(name, args.dut, folder, args.timeout)
                except Failure as tail_error:
                    raise Failure(f"{error}; {tail_error}")
                raise
            check_tail(name, args.dut, folder, args.timeout)
            print(f"ok   {label} ({time.monotonic() - started:.0f} s)", flush=True)
            return True
        except Failure as error:
            print(f"FAIL {label}: {error} ({time.monotonic() - started:.0f} s)", flush=True)
            return False

    # One build per bench, then the scenarios side by side
    build_lock = threading.Lock()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run_one, names))
    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
