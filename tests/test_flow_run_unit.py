"""flow/run_unit.py on small benches: its summary, its exit code and --fail-fast."""
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "unit_runs"


def run_unit(tmp_path, *arguments):
    start = time.monotonic()
    result = subprocess.run([sys.executable, "flow/run_unit.py", "--sims", "icarus", "--build", str(tmp_path)]
                            + list(arguments), cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result, time.monotonic() - start


def test_passing_bench_passes(tmp_path):
    result, _ = run_unit(tmp_path, str(CASES / "tb_quick_pass.sv"))
    assert result.returncode == 0, result.stdout
    assert "1 passed, 0 failed" in result.stdout


def test_failing_bench_fails_without_stopping_the_others(tmp_path):
    result, _ = run_unit(tmp_path, str(CASES / "tb_quick_fail.sv"), str(CASES / "tb_quick_pass.sv"))
    assert result.returncode == 1
    assert "FAIL tb_quick_fail icarus" in result.stdout
    assert "ok   tb_quick_pass icarus" in result.stdout
    assert "STOP" not in result.stdout


def test_fail_fast_stops_a_long_run_and_does_not_count_it_as_passed(tmp_path):
    result, seconds = run_unit(tmp_path, "--fail-fast", "--jobs", "2",
                               str(CASES / "tb_slow_pass.sv"), str(CASES / "tb_quick_fail.sv"))
    assert result.returncode == 1
    assert "FAIL tb_quick_fail icarus" in result.stdout
    assert "STOP tb_slow_pass icarus" in result.stdout
    assert "0 passed, 1 failed, 1 stopped" in result.stdout
    # the slow bench alone simulates for about half a minute or more
    assert seconds < 20
