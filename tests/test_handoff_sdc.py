import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "handoff_sdc"
KIT_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"


def generate(sdc, out):
    environment = dict(os.environ,
                       LEF_FILES=f"{KIT_DIR / 'techlef' / 'sky130_fd_sc_hd__nom.tlef'} {KIT_DIR / 'lef' / 'sky130_fd_sc_hd.lef'}",
                       LIB_FILES=str(KIT_DIR / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib"),
                       DEF_FILE=str(CASES / "small.def"), SDC_FILE=str(CASES / sdc), CORNER="ss_100C_1v60",
                       OUT_SDC=str(out))
    result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/handoff_sdc.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def delays(text):
    found = {}
    for command, clock, side, value, ports in re.findall(
            r"^(set_\w+_delay) -clock (\w+)(?: -(max|min))? (-?[\d.]+) \[get_ports \{?([^}\]]+)\}?\]$", text, re.M):
        for port in ports.split():
            for each in [side] if side else ["max", "min"]:
                found[port, each] = (command, clock, float(value))
    return found


def test_budgets_resolve_to_numbers(tmp_path):
    status, output = generate("budgets.sdc", tmp_path / "out.sdc")
    assert status == 0, output[-3000:]
    text = (tmp_path / "out.sdc").read_text()
    code = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
    assert not re.search(r"\$|^source|-reference_pin|at_mean_arrival|mean_clock_arrival", code, re.M), text
    assert "# core_clk reaches " in text and "# host_clk reaches " in text, text

    # inputs add the reference arrival and outputs subtract it, late for -max and early for -min
    found = delays(text)
    core_late = found["din", "max"][2] - 4.0
    core_early = found["din", "min"][2]
    assert core_late > core_early > 0, text
    assert found["dout", "max"][2] == found["flag", "max"][2] == pytest.approx(3.0 - core_late, abs=1e-4), text
    assert found["dout", "min"][2] == pytest.approx(-core_early, abs=1e-4), text
    host_late = found["host_in", "max"][2] - 8.0
    host_early = found["host_in", "min"][2]
    assert host_late > host_early > 0, text
    assert found["host_out", "max"] == ("set_output_delay", "host_clk", pytest.approx(8.0 - host_late, abs=1e-4))
    assert found["host_out", "min"] == ("set_output_delay", "host_clk", pytest.approx(8.0 - host_early, abs=1e-4))
    assert "set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]" in text.splitlines()


@pytest.mark.parametrize("sdc, message", [
    ("wrong_reference.sdc", "host_clk does not reach the reference pin in_reg/CLK alone (clocks there: core_clk)"),
    ("idle_clock.sdc", "reset_clk has no register to count its port budgets from, so its delays stay unresolved"),
    ("missing_ports.sdc", "ports without a port delay, a path delay or a case analysis: flag"),
    ("variable_load.sdc", "written line 9 still needs the sign-off's procedures or a Tcl variable: "
                          "set_load $port_load [get_ports {dout flag host_out}]"),
])
def test_unresolved_budgets_fail(tmp_path, sdc, message):
    status, output = generate(sdc, tmp_path / "out.sdc")
    assert status == 1, output[-3000:]
    assert f"handoff_sdc: {message}" in output.splitlines(), output[-3000:]
    assert not (tmp_path / "out.sdc").exists()
