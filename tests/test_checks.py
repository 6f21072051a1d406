import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
RESULTS = ROOT / "build" / "flow" / "orfs" / "results" / "sky130hd" / "rfseq" / "base"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LEF = FLOW_HOME / "platforms" / "sky130hd" / "lef" / "sky130_fd_sc_hd_merged.lef"
SRAM_LEF = ROOT / "build" / "flow" / "views" / "sky130_sram_2kbyte_1rw1r_32x512_8.lef"
PLACED_DEF = RESULTS / "3_place.def"


def run(command, **variables):
    environment = dict(os.environ, **{name: str(value) for name, value in variables.items()})
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=180)
    return result.returncode, result.stdout + result.stderr


def make(target, **variables):
    # variables go in through the environment, because on make's command line they would enter the
    # flow's stage stamps and start the layout again
    return run(["make", "--no-print-directory", target], **variables)


def printed(output):
    return output.splitlines()


def need(path):
    assert Path(path).is_file(), f"{path} is missing: run the flow through placement first"


# scan shift

@pytest.fixture(scope="module")
def scan_run(tmp_path_factory):
    folder = tmp_path_factory.mktemp("scan")
    status, output = make("scan-shift", CHECKS=folder)
    return folder, status, output


def test_scan_shift_passes_on_layout_netlist(scan_run):
    _, status, output = scan_run
    assert status == 0 and "SCAN PASS" in printed(output), output[-3000:]
    assert output.count("of 128 bits out in order") == 8


def test_scan_shift_fails_on_chain_without_last_flop(scan_run, tmp_path):
    folder, _, _ = scan_run
    netlist = folder / "scan" / "netlist.v"
    need(netlist)
    broken = tmp_path / "broken.v"
    status, output = run(["python3", str(CASES / "scan" / "skip_last_flop.py"), str(netlist), str(broken)])
    assert status == 0, output

    status, output = make("scan-shift", CHECKS=tmp_path, SCAN_NETLIST=broken)
    assert status != 0, output[-3000:]
    assert "SCAN FAIL chain 5" in printed(output), output[-3000:]
    assert "SCAN PASS" not in printed(output)


# four-state outputs after reset

def test_four_state_passes_on_rtl(tmp_path):
    status, output = make("four-state", CHECKS=tmp_path)
    assert status == 0 and "XCHECK PASS" in printed(output), output[-3000:]
    assert "0 with an unknown bit" in output


def test_four_state_fails_on_bvalid_without_reset(tmp_path):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    status, output = run(["patch", "-p1", "-d", str(tmp_path), "-i", str(CASES / "four_state" / "bvalid_without_reset.patch")])
    assert status == 0, output

    status, output = make("four-state", CHECKS=tmp_path / "run", FOUR_STATE_RTL=" ".join(str(tmp_path / f) for f in files))
    assert status != 0, output[-3000:]
    assert "XCHECK FAIL" in printed(output) and "bvalid x" in output, output[-3000:]


# SRAM clock gating

def test_sram_gating_passes_on_rtl_and_fails_with_selected_cycle_only():
    status, output = make("sram-gating")
    assert status == 0 and "SRAM GATING PASS" in printed(output), output[-3000:]

    status, output = make("sram-gating-fails")
    assert status == 0, output[-3000:]
    assert "SRAM GATING FAIL" in output and "ERROR port 0 clock stopped" in output, output[-3000:]


# hold buffer share

def test_hold_buffers_fail_above_limit():
    status, output = run(["python3", "scripts/check_hold_buffers.py", "--def", str(CASES / "hold_buffers" / "too_many.def"),
                          "--lef", str(CELL_LEF)])
    assert status == 1, output
    assert "FAIL  hold buffer share 10.91%" in output, output


def test_hold_buffers_pass_within_limit():
    status, output = run(["python3", "scripts/check_hold_buffers.py", "--def", str(CASES / "hold_buffers" / "within_limit.def"),
                          "--lef", str(CELL_LEF)])
    assert status == 0, output
    assert "pass  hold buffer share 3.92%" in output, output


# floorplan

def floorplan(def_file):
    need(def_file)
    need(SRAM_LEF)
    return run(["python3", "scripts/check_floorplan.py", "--def", str(def_file), "--config", "flow/config.mk",
                "--lef", str(CELL_LEF), "--lef", str(SRAM_LEF)])


def test_floorplan_passes_on_placed_design():
    status, output = floorplan(PLACED_DEF)
    assert status == 0, output


def test_floorplan_fails_on_rotated_bank(tmp_path):
    need(PLACED_DEF)
    rotated = tmp_path / "rotated_bank.def"
    with open(rotated, "w") as out:
        subprocess.run(["sed", "-f", str(CASES / "floorplan" / "rotated_bank.sed"), str(PLACED_DEF)], stdout=out, check=True)
    status, output = floorplan(rotated)
    assert status == 1, output
    assert "FAIL  u_bank5 orientation W" in output, output
    assert "FAIL  signal pins on their sides" in output, output


# qualification ECO

ECO_CASES = CASES / "eco"


def eco_changes(eco_def, counts, *options):
    return run(["python3", "scripts/check_eco_changes.py", "--base", str(ECO_CASES / "base.def"), "--eco", str(eco_def),
                "--lef", str(CELL_LEF), "--lef", str(ECO_CASES / "ram.lef"), "--counts", str(counts), *options])


def test_eco_changes_pass_at_limit(tmp_path):
    counts = tmp_path / "counts.tsv"
    status, output = eco_changes(ECO_CASES / "eco_at_limit.def", counts)
    assert status == 0, output
    assert "pass  3 instances touched, 3.00% of the base, at most 3.0% allowed" in printed(output), output
    written = dict(line.split("\t") for line in counts.read_text().splitlines())
    assert (written["added"], written["resized"], written["moved"], written["removed"]) == ("1", "1", "1", "0")
    assert written["base_instances"] == "100"


def test_eco_changes_fail_over_limit_with_missing_cell(tmp_path):
    counts = tmp_path / "counts.tsv"
    status, output = eco_changes(ECO_CASES / "eco_over_limit.def", counts)
    assert status == 1, output
    assert "FAIL  4 instances touched, 4.00% of the base, at most 3.0% allowed" in printed(output), output
    assert "1 removed: gate[9]" in output, output
    assert "touched\t4" in counts.read_text()


def test_eco_changes_pass_with_spares_left_alone(tmp_path):
    status, output = eco_changes(ECO_CASES / "eco_at_limit.def", tmp_path / "counts.tsv", "--spares", "gate?1*")
    assert status == 0, output
    assert "pass  spare cells (11) keep master and place" in printed(output), output


@pytest.mark.parametrize("pattern, message", [
    ("flop?7?", "FAIL  spare cells moved: flop[7]"),
    ("gate?5?", "FAIL  spare cells resized: gate[5]"),
    ("spare_*", "FAIL  the base holds no spare cell named spare_*"),
])
def test_eco_changes_fail_on_touched_spare(tmp_path, pattern, message):
    status, output = eco_changes(ECO_CASES / "eco_at_limit.def", tmp_path / "counts.tsv", "--spares", pattern)
    assert status == 1, output
    assert message in printed(output), output


def test_eco_changes_fail_on_flipped_macro(tmp_path):
    status, output = eco_changes(ECO_CASES / "eco_macro_flipped.def", tmp_path / "counts.tsv")
    assert status == 1, output
    assert "FAIL  macro u_ram1.u_macro: test_ram at (20000, 100640, 'FS') in the base" in output, output


def test_eco_changes_fail_on_moved_supply_strap(tmp_path):
    status, output = eco_changes(ECO_CASES / "eco_supply_moved.def", tmp_path / "counts.tsv")
    assert status == 1, output
    assert "FAIL  special net vssd1: 1 shapes only in the base, 1 only in the ECO" in output, output


@pytest.mark.parametrize("case, message", [
    ("eco_unparsed.def", "FAIL  unparsed: " + str(ECO_CASES / "eco_unparsed.def") + ":19:"),
    ("eco_no_special.def", "no SPECIALNETS section"),
    ("no_such.def", "No such file or directory"),
])
def test_eco_changes_fail_when_unreadable(tmp_path, case, message):
    counts = tmp_path / "counts.tsv"
    counts.write_text("left from an earlier run\n")
    status, output = eco_changes(ECO_CASES / case, counts)
    assert status == 1, output
    assert message in output, output
    assert not counts.exists()


def test_hold_buffers_count_eco_buffers():
    status, output = run(["python3", "scripts/check_hold_buffers.py", "--def", str(ECO_CASES / "eco_at_limit.def"),
                          "--lef", str(CELL_LEF), "--lef", str(ECO_CASES / "ram.lef")])
    assert status == 0, output
    assert "hold buffers: 4 cells" in output and "pass  hold buffer share 3.80%" in output, output


def test_hold_buffers_fail_above_limit_after_eco():
    status, output = run(["python3", "scripts/check_hold_buffers.py", "--def", str(ECO_CASES / "eco_hold_heavy.def"),
                          "--lef", str(CELL_LEF), "--lef", str(ECO_CASES / "ram.lef")])
    assert status == 1, output
    assert "FAIL  hold buffer share 8.18%" in output, output


# starting list of the ECO

KIT_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"


def violators(folder, **variables):
    settings = {
        "VIOLATORS": folder,
        "VIOLATORS_DEF": ECO_CASES / "violators_held.def",
        "VIOLATORS_SDC": ECO_CASES / "violators_held.sdc",
        "VIOLATORS_SPEF": ECO_CASES / "violators_held.spef",
        "VIOLATORS_LEFS": f"{KIT_DIR / 'techlef' / 'sky130_fd_sc_hd__nom.tlef'} {KIT_DIR / 'lef' / 'sky130_fd_sc_hd.lef'}",
        "VIOLATORS_LIBS": KIT_DIR / "lib" / "sky130_fd_sc_hd__%.lib",
        "VIOLATORS_MODES": "func",
        "VIOLATORS_CORNERS": "ss_100C_1v60",
    }
    settings.update(variables)
    return make("eco-violators", **settings)


def test_violators_list_net_held_by_case_analysis(tmp_path):
    status, output = violators(tmp_path)
    assert status == 0, output[-3000:]
    assert "nets over their limit: 2 (1 held by case analysis)" in output, output
    report = (tmp_path / "func_ss_100C_1v60.txt").read_text()
    rows = {line.split()[0]: line.split() for line in report.splitlines() if line}
    assert rows["test_enable"][1:] == ["1.417", "1.000", "sky130_fd_sc_hd__buf_1", "1", "597", "signal", "test_mode=0"], report
    assert rows["slow_data"][1:3] == ["1.212", "1.000"] and rows["slow_data"][-1] == "-", report


def test_violators_fail_without_spef(tmp_path):
    status, output = violators(tmp_path, VIOLATORS_SPEF=ECO_CASES / "violators_missing.spef")
    assert status != 0, output[-3000:]
    assert "violators_missing.spef" in output, output[-3000:]
    assert not (tmp_path / "func_ss_100C_1v60.txt").exists()


# worst paths

def test_worst_paths_fail_without_spef(tmp_path):
    lines = (CASES / "worst_paths" / "missing_spef.env").read_text().splitlines()
    settings = dict(line.split("=", 1) for line in lines if line and not line.startswith("#"))
    status, output = make("worst-paths", WORST_OUT=tmp_path, **settings)
    assert status != 0, output[-3000:]
    assert "worst paths: input missing: tests/cases/worst_paths/no_parasitics/rfseq_ss_100C_1v60.spef" in printed(output), \
        output[-3000:]
    assert not (tmp_path / "worst_paths.txt").exists()
