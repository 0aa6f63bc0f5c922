"""flow/scenario_summary.py on a saved runner output and its simulation logs."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOG = "worst latency 391 ns to the first egress bit, worst skew 0 ps\ncopy rate 12.5 M copies/s\n"


def summary(tmp_path, output, names):
    for name in names:
        folder = tmp_path / "runs" / f"{name}-verilator-rtl"
        folder.mkdir(parents=True)
        (folder / "sim.log").write_text(LOG)
    (tmp_path / "output.txt").write_text(output)
    return subprocess.run([sys.executable, "flow/scenario_summary.py", str(tmp_path / "output.txt"), str(tmp_path)],
                          cwd=ROOT, capture_output=True, text=True)


def test_results_with_their_durations_are_read(tmp_path):
    result = summary(tmp_path, "ok   smoke_short verilator rtl (88 s)\n"
                               "FAIL faults verilator rtl: simulator exit code 1 (12 s)\n"
                               "1 passed, 1 failed\n", ["smoke_short", "faults"])
    assert result.returncode == 0, result.stderr
    assert "| smoke_short | pass | 391 ns" in result.stdout
    assert "| faults | FAIL |" in result.stdout
    assert "1 of 2 scenarios pass" in result.stdout


def test_a_result_line_that_is_not_read_fails(tmp_path):
    result = summary(tmp_path, "ok   smoke_short verilator rtl (88 s)\n"
                               "ok   faults verilator rtl after 12 s\n"
                               "2 passed, 0 failed\n", ["smoke_short", "faults"])
    assert result.returncode != 0
    assert "its summary line counts 2" in result.stderr


def test_output_without_a_summary_line_fails(tmp_path):
    result = summary(tmp_path, "ok   smoke_short verilator rtl (88 s)\n", ["smoke_short"])
    assert result.returncode != 0
    assert "no summary line" in result.stderr
