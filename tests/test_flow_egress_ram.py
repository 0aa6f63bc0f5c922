"""The egress block RAMs written out for synthesis match what Yosys infers from the simulated memory."""
import json
import os
import shutil
import subprocess

import pytest

SOURCE = "rtl/egress_buffer.sv"

# Only the output register may differ between the two netlists
EXPECTED_CHANGES = {
    ("param", "REGMODE_A"): ("NOREG", "OUTREG"),
    ("param", "REGMODE_B"): ("NOREG", "OUTREG"),
    ("pin", "OCEA"): ("0", "1"),
}


def synthesize(folder, name, source, simulated):
    netlist = os.path.join(folder, f"{name}.json")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    undefine = "-U SYNTHESIS " if simulated else ""
    script = (f"read_slang {undefine}-v {cells.stdout.strip()}/ecp5/cells_bb.v {source} --top egress_buffer; "
              f"synth_ecp5 -nowidelut -top egress_buffer; write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True, timeout=300)
    return json.load(open(netlist))["modules"]["egress_buffer"]


def signal_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if name in module["ports"]:
            for index, bit in enumerate(net["bits"]):
                names[bit] = f"{name}[{index}]"
    return names


def block_rams(module):
    """Each DP16KD as its parameters and, per pin, the port bit or constant it reaches."""
    names = signal_names(module)
    # A fabric register behind a read output stands for the output register
    registered = {}
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            registered[cell["connections"]["DI"][0]] = cell["connections"]["Q"][0]
    rams = []
    for cell in module["cells"].values():
        if cell["type"] != "DP16KD":
            continue
        entry = {("param", key): str(value).strip() for key, value in cell["parameters"].items()
                 if not key.startswith("INITVAL")}
        if all(cell["connections"].get(f"DO{half}0", [None])[0] in registered for half in "AB"):
            entry[("param", "REGMODE_A")] = entry[("param", "REGMODE_B")] = "NOREG"
        for pin, bits in cell["connections"].items():
            bit = registered.get(bits[0], bits[0]) if pin.startswith("DO") else bits[0]
            entry[("pin", pin)] = names.get(bit, str(bit))
        rams.append(entry)
    return sorted(rams, key=lambda ram: ram[("pin", "DIA0")])


def normalised(value):
    """Yosys writes string parameters as text and integers as bit strings."""
    try:
        return str(int(value, 2))
    except ValueError:
        return value


@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    for tool in ("yosys", "yosys-config"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} not found")
    folder = str(tmp_path_factory.mktemp("egress"))
    return (block_rams(synthesize(folder, "simulated", SOURCE, True)),
            block_rams(synthesize(folder, "instantiated", SOURCE, False)))


def differences(inferred, written):
    found = {}
    for key in sorted(set(inferred) | set(written)):
        before = normalised(inferred.get(key, "absent"))
        after = normalised(written.get(key, "absent"))
        if before != after:
            found[key] = (before, after)
    return found


def test_four_block_rams_each(netlists):
    inferred, written = netlists
    assert len(inferred) == 4 and len(written) == 4


def test_only_the_output_register_differs(netlists):
    inferred, written = netlists
    for simulated_ram, synthesized_ram in zip(inferred, written):
        assert differences(simulated_ram, synthesized_ram) == EXPECTED_CHANGES


def test_a_swapped_data_bit_is_found(netlists):
    inferred, written = netlists
    swapped = dict(written[0])
    swapped[("pin", "DOA0")], swapped[("pin", "DOB0")] = written[0][("pin", "DOB0")], written[0][("pin", "DOA0")]
    assert differences(inferred[0], swapped) != EXPECTED_CHANGES
