#!/usr/bin/env python3
"""Build and run every unit testbench under Verilator and Icarus."""
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import threading

PLUSARGS = []
COVERAGE = []
SUMMARY = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed", re.M)

# With --fail-fast the first failed run stops every other: runs not yet started are left
# out and running ones are killed. Neither counts as passed, and the exit code is 1.
STOP = threading.Event()
RUNNING = set()
RUNNING_LOCK = threading.Lock()


class Stopped(Exception):
    pass


def rtl_files():
    files = sorted(glob.glob("rtl/*.sv"))
    files.remove("rtl/nx_pkg.sv")
    return ["rtl/nx_pkg.sv"] + files


def sources(bench):
    models = sorted(glob.glob("tb/models/*.sv"))
    return models + rtl_files() + [bench]


def run(command, log, timeout):
    with open(log, "w") as f:
        with RUNNING_LOCK:
            if STOP.is_set():
                raise Stopped()
            process = subprocess.Popen(command, stdout=f, stderr=subprocess.STDOUT, start_new_session=True)
            RUNNING.add(process)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            kill(process)
            process.wait()
            return None
        finally:
            with RUNNING_LOCK:
                RUNNING.discard(process)
    if STOP.is_set():
        raise Stopped()
    return code


def kill(process):
    try:
        os.killpg(process.pid, 9)
    except ProcessLookupError:
        pass


def stop_all():
    with RUNNING_LOCK:
        STOP.set()
        for process in RUNNING:
            kill(process)


def verilator(bench, top, build, timeout):
    obj = f"{build}/{top}.verilator"
    build_log = f"{obj}.build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "4", "--Mdir", obj, "--top-module", top, "-o", top] + COVERAGE + sources(bench)
    if run(command, build_log, timeout) != 0:
        return f"build failed, see {build_log}"
    plusargs = list(PLUSARGS)
    if COVERAGE:
        data = f"{obj}.coverage.dat"
        if os.path.exists(data):
            os.remove(data)
        plusargs.append(f"+verilator+coverage+file+{data}")
    return simulate([f"{obj}/{top}"] + plusargs, f"{obj}.run.log", timeout)


def icarus(bench, top, build, timeout):
    image = f"{build}/{top}.vvp"
    build_log = f"{image}.build.log"
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + sources(bench)
    if run(command, build_log, timeout) != 0:
        return f"build failed, see {build_log}"
    return simulate(["vvp", "-n", image] + PLUSARGS, f"{image}.run.log", timeout)


def simulate(command, log, timeout):
    code = run(command, log, timeout)
    if code is None:
        return f"timed out after {timeout} s, see {log}"
    text = open(log).read()
    found = SUMMARY.findall(text)
    if code != 0:
        return f"exit code {code}, see {log}"
    if not found:
        return f"no summary line, see {log}"
    passed, failed = map(int, found[-1])
    if failed or not passed:
        return f"{passed} passed, {failed} failed, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--sims", default="verilator,icarus")
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--coverage", action="store_true",
                        help="Verilator line coverage of rtl/, TOP.verilator.coverage.dat in the build folder")
    parser.add_argument("--fail-fast", action="store_true",
                        help="stop every run at the first failure, for checks that only need to know of one")
    parser.add_argument("benches", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    PLUSARGS.extend(f"+{arg}" for arg in args.plusargs)
    if args.coverage:
        COVERAGE.extend(["--coverage-line", "flow/coverage.vlt"])

    benches = args.benches or sorted(glob.glob("tb/unit/tb_*.sv"))
    if not benches:
        sys.exit("run_unit: no unit testbenches found")
    jobs = []
    for bench in benches:
        top = os.path.splitext(os.path.basename(bench))[0]
        for name, runner in (("verilator", verilator), ("icarus", icarus)):
            if name not in args.sims.split(","):
                continue
            jobs.append((top, name, runner, bench))
    passed = failed = stopped = 0

    def one(job):
        try:
            error = job[2](job[3], job[0], args.build, args.timeout)
        except Stopped:
            return "stopped"
        if error and args.fail_fast:
            stop_all()
        return error

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(one, job) for job in jobs]
        for (top, name, _, _), future in zip(jobs, futures):
            error = future.result()
            if error == "stopped":
                stopped += 1
                print(f"STOP {top} {name}: not run to its end after the first failure")
            elif error:
                failed += 1
                print(f"FAIL {top} {name}: {error}")
            else:
                passed += 1
                print(f"ok   {top} {name}")
    print(f"{passed} passed, {failed} failed" + (f", {stopped} stopped" if stopped else ""))
    sys.exit(1 if failed or stopped else 0)


if __name__ == "__main__":
    main()
