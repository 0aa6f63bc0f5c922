"""nextpnr-ecp5 analyses hold, and the routed-timing check refuses a run with a hold violation."""
import concurrent.futures
import os
import shutil
import subprocess
import sys

import pytest

CASES = os.path.join(os.path.dirname(__file__), "cases", "flow")
DESIGN = os.path.join(CASES, "hold_pair.v")

# Chains of 16 LUTs add about 2.9 ns of clock delay, several times the 0.9 ns
# of clock-to-out and route between the two registers.
RUNS = {
    "clean": (0, 0),
    "late_launch": (16, 0),
    "late_capture": (0, 16),
}


def place_and_route(folder, launch_stages, capture_stages):
    """Synthesize one register pair and place and route it on the 85k part, hold violations allowed."""
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "hold_pair.json")
    script = (f"read_verilog -lib +/ecp5/cells_bb.v; read_verilog {DESIGN}; "
              f"chparam -set LAUNCH_STAGES {launch_stages} -set CAPTURE_STAGES {capture_stages} hold_pair; "
              f"synth_ecp5 -top hold_pair -json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True, timeout=120)
    # --timing-allow-fail keeps nextpnr running to its normal end, so only the
    # hold lines can make the check fail
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--freq", "100",
                    "--seed", "1", "--timing-allow-fail", "--json", netlist,
                    "--log", os.path.join(folder, "nextpnr.log")],
                   check=True, capture_output=True, timeout=120)
    return folder


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} not found")
    root = tmp_path_factory.mktemp("hold")
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        futures = {name: pool.submit(place_and_route, str(root / name), *stages)
                   for name, stages in RUNS.items()}
        return {name: future.result() for name, future in futures.items()}


def report(folder):
    result = subprocess.run([sys.executable, "flow/timing_report.py", folder], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_pair_passes(runs):
    code, output = report(runs["clean"])
    assert "hold: no hold/min time violation line in the log" in output
    assert code == 0, output


def test_late_launch_is_reported_as_hold_violation(runs):
    log = open(os.path.join(runs["late_launch"], "nextpnr.log")).read()
    assert "1 Hold/min time violations" in log
    code, output = report(runs["late_launch"])
    assert "hold: 1 hold/min time violations" in output
    assert code == 1, output


# A capture clock that arrives 2.9 ns after its launch clock takes the new
# value on the same edge, which is a real hold failure, but nextpnr-ecp5
# 0.11.1 adds the clock-to-clock delay through logic with the opposite sign:
# it reports no hold violation here, and reports one for the late launch
# above, which is safe for hold.
@pytest.mark.xfail(strict=True, reason="nextpnr-ecp5 0.11.1 misses a late capture clock through logic")
def test_late_capture_is_reported_as_hold_violation(runs):
    code, output = report(runs["late_capture"])
    assert "hold/min time violations" in output
    assert code == 1, output
