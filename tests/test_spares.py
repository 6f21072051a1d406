import csv
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "spares"
RESULTS = ROOT / "build" / "flow" / "orfs" / "results" / "sky130hd" / "rfseq" / "base"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
VIEWS = ROOT / "build" / "flow" / "views"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# the placed DEF and spare list of the flow; SPARES_DEF and SPARES_LIST point the tests at other copies
PLACED_DEF = Path(os.environ.get("SPARES_DEF", RESULTS / "3_place.def"))
SPARE_LIST = Path(os.environ.get("SPARES_LIST", RESULTS / "spare_cells.tsv"))


def run(command, **variables):
    environment = dict(os.environ, **{name: str(value) for name, value in variables.items()})
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def need(path):
    assert Path(path).is_file(), f"{path} is missing: run the flow through placement first"


def report(def_file, folder, spare_list=SPARE_LIST, **more):
    need(def_file)
    need(VIEWS / f"{SRAM}.lef")
    lefs = [FLOW_HOME / "platforms" / "sky130hd" / "lef" / name for name in ("sky130_fd_sc_hd.tlef", "sky130_fd_sc_hd_merged.lef")]
    return run(["openroad", "-no_init", "-exit", "scripts/spare_report.tcl"],
               LEF_FILES=" ".join(str(lef) for lef in lefs + [VIEWS / f"{SRAM}.lef"]),
               LIB_FILES=f"{KIT_DIR / 'lib' / 'sky130_fd_sc_hd__ss_100C_1v60.lib'} {VIEWS / f'{SRAM}_TT_1p8V_25C.lib'}",
               DEF_FILE=def_file, SDC_FILE=ROOT / "constraints" / "rfseq_func.sdc", SPARE_LIST=spare_list,
               REPORT=folder / "report.txt", MAP=folder / "map.tsv", **more)


def printed(output):
    return output.splitlines()


def spares():
    need(SPARE_LIST)
    with open(SPARE_LIST) as listing:
        return list(csv.DictReader(listing, delimiter="\t"))


def spare_units():
    for line in (ROOT / "flow" / "config.mk").read_text().splitlines():
        if line.startswith("export SPARE_UNITS = "):
            return line.split("=", 1)[1].strip()
    raise AssertionError("flow/config.mk sets no SPARE_UNITS")


def broken_copy(folder, case, **fill):
    need(PLACED_DEF)
    need(SPARE_LIST)
    script = (CASES / case).read_text()
    for key, value in fill.items():
        script = script.replace(f"@{key}@", value)
    (folder / case).write_text(script)
    broken = folder / "broken.def"
    with open(broken, "w") as out:
        subprocess.run(["sed", "-f", str(folder / case), str(PLACED_DEF)], stdout=out, check=True)
    return broken


# the placed design

@pytest.fixture(scope="module")
def placed_run(tmp_path_factory):
    need(SPARE_LIST)
    folder = tmp_path_factory.mktemp("spares")
    status, output = report(PLACED_DEF, folder)
    return folder, status, output


def test_report_passes_on_placed_design(placed_run):
    folder, status, output = placed_run
    assert status == 0, output[-3000:]
    lines = printed(output)
    assert "spare report: 0 failed" in lines, output[-3000:]
    assert not [line for line in lines if line.startswith("FAIL")]
    listed = spares()
    groups = {row["group"] for row in listed}
    assert f"pass  spare list: {len(listed)} spares, each in the DEF with its master" in lines
    assert any(line.startswith("pass  spare gates:") for line in lines)
    flops = sum(row["role"].startswith("flop") for row in listed)
    assert f"pass  spare flops: {flops} tied, clocked by their own domain and inside a scan chain" in lines
    for clock in ("core_clk", "host_clk"):
        assert any(line.split()[:1] == [clock] and "spare flop" in line for line in lines), clock
    assert "spare report: 0 failed" in (folder / "report.txt").read_text().splitlines()
    assert len((folder / "map.tsv").read_text().splitlines()) == len(groups) + 1


def test_map_marks_every_group(placed_run, tmp_path):
    folder, status, _ = placed_run
    assert status == 0
    image = tmp_path / "spares.png"
    status, output = run(["openroad", "-no_init", "-exit", "scripts/spare_map.tcl"],
                         LEF_FILES=f"{FLOW_HOME / 'platforms' / 'sky130hd' / 'lef' / 'sky130_fd_sc_hd.tlef'} "
                                   f"{FLOW_HOME / 'platforms' / 'sky130hd' / 'lef' / 'sky130_fd_sc_hd_merged.lef'} "
                                   f"{VIEWS / f'{SRAM}.lef'}",
                         DEF_FILE=PLACED_DEF, MAP=folder / "map.tsv", IMAGE_FILE=image, QT_QPA_PLATFORM="offscreen")
    assert status == 0, output[-3000:]
    groups = len((folder / "map.tsv").read_text().splitlines()) - 1
    assert f"spare map: {groups} groups on {image}" in output, output[-3000:]
    width = subprocess.run(["identify", "-format", "%w", str(image)], capture_output=True, text=True, check=True).stdout
    assert abs(int(width) - 760) <= 1, width


# bad copies of the placed design

def test_report_fails_on_untied_gate_input(tmp_path):
    status, output = report(broken_copy(tmp_path, "untied_gate_input.sed"), tmp_path)
    assert status == 1, output[-3000:]
    assert "FAIL  spare_g00_nand0 input A unconnected, not driven by a tie cell" in printed(output), output[-3000:]
    assert "spare report: 1 failed" in printed(output)


def test_report_fails_on_gate_output_with_load(tmp_path):
    status, output = report(broken_copy(tmp_path, "gate_output_load.sed"), tmp_path)
    assert status == 1, output[-3000:]
    lines = printed(output)
    assert "FAIL  spare_g00_inv0 output Y drives 1 load on net spare_g00_inv0_out (spare_g00_inv1/A)" in lines, output[-3000:]
    assert "FAIL  spare_g00_inv1 input A on net spare_g00_inv0_out, not driven by a tie cell" in lines, output[-3000:]


def test_report_fails_on_untied_reset(tmp_path):
    status, output = report(broken_copy(tmp_path, "untied_reset.sed"), tmp_path)
    assert status == 1, output[-3000:]
    assert "FAIL  spare_g00_flop0 RESET_B unconnected, not on a tie HI net" in printed(output), output[-3000:]
    assert "spare report: 1 failed" in printed(output)


def test_report_fails_on_wrong_clock(tmp_path):
    flop = next(row["name"] for row in spares() if row["role"].startswith("flop") and row["domain"] == "core_clk")
    status, output = report(broken_copy(tmp_path, "wrong_clock.sed", FLOP=flop), tmp_path)
    assert status == 1, output[-3000:]
    assert f"FAIL  {flop} CLK clocked by host_clk, core_clk in the spare list" in printed(output), output[-3000:]
    assert "spare report: 1 failed" in printed(output)


def test_report_fails_on_flop_off_chain(tmp_path):
    need(PLACED_DEF)
    need(SPARE_LIST)
    broken = tmp_path / "off_chain.def"
    status, output = run(["python3", str(CASES / "off_chain.py"), str(PLACED_DEF), str(broken)])
    assert status == 0, output

    status, output = report(broken, tmp_path)
    assert status == 1, output[-3000:]
    lines = printed(output)
    assert "FAIL  spare_g00_flop0 SCD on net spare_g00_zero, not reached from a flop or a scan input" in lines, output[-3000:]
    assert "FAIL  spare_g00_flop0 Q on net spare_g00_flop0_scan, reaches no scan input of another flop" in lines, output[-3000:]
    assert "spare report: 2 failed" in lines


def test_report_fails_on_missing_spare(tmp_path):
    status, output = report(broken_copy(tmp_path, "missing_spare.sed"), tmp_path)
    assert status == 1, output[-3000:]
    assert "FAIL  spare_g00_xor in the spare list, missing from the DEF" in printed(output), output[-3000:]
    assert "spare report: 1 failed" in printed(output)


# inputs that leave nothing to check

def test_report_fails_without_spares(tmp_path):
    status, output = report(PLACED_DEF, tmp_path, spare_list=CASES / "header_only.tsv")
    assert status == 1, output[-3000:]
    assert "FAIL  no spare cell of the list found in the DEF" in printed(output), output[-3000:]


def test_report_fails_on_missing_list(tmp_path):
    missing = tmp_path / "no_such.tsv"
    status, output = report(PLACED_DEF, tmp_path, spare_list=missing)
    assert status == 1, output[-3000:]
    assert f"FAIL  input SPARE_LIST: cannot read {missing}" in printed(output), output[-3000:]


# a small fix on the spares of the placed design, with its list of used pins

@pytest.fixture(scope="module")
def fixed_def(tmp_path_factory):
    need(PLACED_DEF)
    need(SPARE_LIST)
    fixed = tmp_path_factory.mktemp("fix") / "fixed.def"
    with open(fixed, "w") as out:
        subprocess.run(["sed", "-f", str(CASES / "fix_connect.sed"), str(PLACED_DEF)], stdout=out, check=True)
    return fixed


def fix_report(fixed_def, folder, case):
    return report(fixed_def, folder, SPARES_USED=CASES / case, SPARE_UNITS=spare_units())


def test_fix_report_passes_with_its_list(fixed_def, tmp_path):
    status, output = fix_report(fixed_def, tmp_path, "fix_used.tsv")
    assert status == 0, output[-3000:]
    lines = printed(output)
    assert "spare report: 0 failed" in lines, output[-3000:]
    assert "pass  fix list: 6 pins of 3 spares on their listed nets" in lines
    listed = spares()
    assert f"stock left by the fix ({CASES / 'fix_used.tsv'}): 3 spares used, {len(listed) - 3} left" in lines
    rows = {line.split()[0]: line.split()[1:] for line in lines if line.startswith(("sky130_fd_sc_hd__", "grid ", "u_"))}
    for master, used in (("sky130_fd_sc_hd__nand2_1", 1), ("sky130_fd_sc_hd__xor2_1", 0)):
        stock = sum(row["master"] == master for row in listed)
        assert rows[master][-3:] == [str(stock), str(used), str(stock - used)]
    units = dict(entry.split(":") for entry in spare_units().split())
    groups = sorted({row["group"] for row in listed})
    grid = len(groups) - sum(int(count) for count in units.values())
    grid_cells = sum(row["group"] in groups[:grid] for row in listed)
    assert rows["grid"][:4] == [str(grid), str(grid_cells), "3", str(grid_cells - 3)]
    for unit, count in units.items():
        assert rows[unit][0] == count and rows[unit][2] == "0", unit


def test_fix_report_fails_on_wrong_net(fixed_def, tmp_path):
    status, output = fix_report(fixed_def, tmp_path, "fix_wrong_net.tsv")
    assert status == 1, output[-3000:]
    lines = printed(output)
    assert "FAIL  spare_g00_nand0 A on net fix_toggle_n, spare_g00_zero in the fix list" in lines, output[-3000:]
    assert "spare report: 1 failed" in lines


def test_fix_report_fails_on_unknown_spare_and_unlisted_pin(fixed_def, tmp_path):
    status, output = fix_report(fixed_def, tmp_path, "fix_incomplete.tsv")
    assert status == 1, output[-3000:]
    lines = printed(output)
    assert "FAIL  spare_g00_nand2 in the fix list, not a spare cell of the DEF" in lines, output[-3000:]
    assert "FAIL  spare_g00_nand0 input A on net fix_toggle_n, not driven by a tie cell" in lines, output[-3000:]
    assert "spare report: 2 failed" in lines


def test_fix_report_fails_without_its_inputs(tmp_path):
    missing = tmp_path / "no_such.tsv"
    status, output = report(PLACED_DEF, tmp_path, SPARES_USED=missing, SPARE_UNITS="")
    assert status == 1, output[-3000:]
    lines = printed(output)
    assert f"FAIL  input SPARES_USED: cannot read {missing}" in lines, output[-3000:]
    assert "FAIL  input SPARE_UNITS not set, which the stock by region needs with SPARES_USED" in lines
