"""Header parsing of flow/lockstep.py."""
import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("lockstep", ROOT / "flow" / "lockstep.py")
lockstep = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(lockstep)

MODULE = """module unit
  import nx_pkg::*;
#(
  parameter int EXPANDER = 0,
  parameter int DEPTH = (4)
) (
  input  logic clk_core,
  output logic [3:0] count
);
endmodule
"""


def test_parameters_of_a_parameterized_module():
    _, parameters, ports = lockstep.header(MODULE, "unit")
    assert lockstep.PARAMETER.findall(parameters) == ["EXPANDER", "DEPTH"]
    assert "output logic [3:0] count" in ports
    assert "parameter" not in ports


def test_wrapper_passes_the_parameters_on():
    text = lockstep.wrapper(MODULE, "unit", "clk_core", "rst_core")
    assert "unit_now #(.EXPANDER(EXPANDER), .DEPTH(DEPTH)) now" in text
