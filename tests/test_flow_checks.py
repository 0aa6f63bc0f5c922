"""The flow's report checks accept good reports and refuse bad ones."""
import os
import shutil
import subprocess
import sys

import pytest

CASES = os.path.join(os.path.dirname(__file__), "cases", "flow")


def run(script, *args):
    return subprocess.run([sys.executable, f"flow/{script}", *args], capture_output=True, text=True).returncode


@pytest.mark.parametrize("name, expected", [
    ("stat_good.txt", 0), ("stat_too_many_luts.txt", 1), ("stat_too_many_rams.txt", 1), ("stat_unmapped.txt", 1),
    ("missing.txt", 1)])
def test_check_synth(name, expected):
    assert run("check_synth.py", os.path.join(CASES, name)) == expected


@pytest.mark.parametrize("name, expected", [
    ("pack_good.log", 0), ("pack_no_pll.log", 1), ("pack_error.log", 1), ("missing.log", 1)])
def test_check_pack(name, expected):
    assert run("check_pack.py", os.path.join(CASES, name)) == expected


@pytest.mark.parametrize("name, expected", [
    ("route_pass.log", 0), ("route_fail.log", 1), ("route_hold.log", 1), ("route_hold_allowed.log", 1),
    ("route_cross_fail.log", 1)])
def test_timing_report(tmp_path, name, expected):
    shutil.copy(os.path.join(CASES, name), tmp_path / "nextpnr.log")
    assert run("timing_report.py", str(tmp_path)) == expected


def test_timing_report_without_log(tmp_path):
    assert run("timing_report.py", str(tmp_path)) == 1


def test_constraints_committed():
    assert run("check_constraints.py") == 0


@pytest.mark.parametrize("old, new", [
    ('"refclk" 125 MHZ', '"refclk" 62.5 MHZ'),
    ('SITE "H3"', 'SITE "H2"'),
    ('IOBUF PORT "tx_lane[3]" IO_TYPE=LVDS', 'IOBUF PORT "tx_lane[3]" IO_TYPE=LVCMOS25'),
    ('IOBUF PORT "host_rd_n" IO_TYPE=LVCMOS33', 'IOBUF PORT "host_rd_n" IO_TYPE=LVCMOS25')])
def test_constraints_refused(tmp_path, old, new):
    text = open("constraints/nx_top.lpf").read()
    assert old in text
    bad = tmp_path / "bad.lpf"
    bad.write_text(text.replace(old, new))
    assert run("check_constraints.py", str(bad)) == 1


def seed_runs(tmp_path, logs):
    folders = []
    for seed, name in logs.items():
        folder = tmp_path / f"s7-{seed}"
        folder.mkdir()
        if name:
            shutil.copy(os.path.join(CASES, name), folder / "nextpnr.log")
        folders.append(str(folder))
    return folders


@pytest.mark.parametrize("committed, logs, expected", [
    (2, {1: "route_fail.log", 2: "route_pass.log", 3: "route_hold.log", 4: "route_pass.log"}, 0),
    (1, {1: "route_fail.log", 2: "route_pass.log", 3: "route_pass.log", 4: "route_pass.log"}, 1),
    (2, {1: "route_fail.log", 2: "route_pass.log", 3: "route_hold.log", 4: "route_cross_fail.log"}, 1),
    (2, {1: "route_pass.log", 2: "route_pass.log", 3: None, 4: None}, 0),
    (3, {1: "route_pass.log", 2: "route_pass.log"}, 1),
    (2, {1: None, 2: "route_pass.log"}, 1)])
def test_seed_summary(tmp_path, committed, logs, expected):
    assert run("seed_summary.py", "--committed", str(committed), *seed_runs(tmp_path, logs)) == expected
