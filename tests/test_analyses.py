import shutil
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def couplings(path):
    found = {}
    section = None
    net = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("*D_NET"):
            net = line.split()[1]
            found[net, "total"] = float(line.split()[2])
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and len(line.split()) == 4:
            _, first, second, value = line.split()
            found[net, first, second] = float(value)
    return found


# coupling copies

def test_scale_doubles_coupling_to_other_nets_only(tmp_path):
    code, output = run("analyses/spef_coupling.py", CASES / "crosstalk" / "small.spef", tmp_path / "doubled.spef",
                       "--scale", "2")
    assert code == 0, output
    before = couplings(CASES / "crosstalk" / "small.spef")
    after = couplings(tmp_path / "doubled.spef")
    assert after["*1", "*1:1", "*2:1"] == 2 * before["*1", "*1:1", "*2:1"]
    assert after["*2", "*2:2", "*3:1"] == 2 * before["*2", "*2:2", "*3:1"]
    assert after["*1", "*1:1", "*1:2"] == before["*1", "*1:1", "*1:2"]
    assert after["*1", "total"] == before["*1", "total"] + 0.006


def test_clock_nets_limit_the_change(tmp_path):
    code, output = run("analyses/spef_coupling.py", CASES / "crosstalk" / "small.spef", tmp_path / "clock.spef",
                       "--scale", "0", "--clock-nets", CASES / "crosstalk" / "small.def")
    assert code == 0, output
    after = couplings(tmp_path / "clock.spef")
    assert after["*1", "*1:1", "*2:1"] == 0
    assert after["*2", "*2:1", "*1:1"] == 0.006


def test_raise_changes_one_capacitance_in_both_nets(tmp_path):
    code, output = run("analyses/spef_coupling.py", CASES / "crosstalk" / "small.spef", tmp_path / "raised.spef",
                       "--raise", "data_a", "5")
    assert code == 0, output
    after = couplings(tmp_path / "raised.spef")
    assert after["*1", "*1:1", "*2:1"] == 5
    assert after["*2", "*2:1", "*1:1"] == 5
    assert after["*2", "*2:2", "*3:1"] == 0.002


def test_raise_fails_on_a_net_without_coupling(tmp_path):
    code, output = run("analyses/spef_coupling.py", CASES / "crosstalk" / "small.spef", tmp_path / "raised.spef",
                       "--raise", "no_such_net", "5")
    assert code == 1
    assert "no coupling capacitance" in output


# crosstalk summary

def summarize(directory, report):
    return run("analyses/crosstalk_summary.py", "--revision", "small", "--dir", directory, "--modes", "func",
               "--corners", "ss_100C_1v60", "--views", "single", "bound",
               "--spef", f"ss_100C_1v60={CASES / 'crosstalk' / 'small.spef'}", "--report", report)


def test_summary_reports_a_negative_bound_with_its_neighbours(tmp_path):
    code, output = summarize(CASES / "crosstalk" / "summary", tmp_path / "report.txt")
    assert code == 0, output
    assert "crosstalk small setup_func_ss_100C_1v60: missed, worst -0.100 ns (sign-off view 0.200 ns)" in output
    assert "crosstalk small hold_func_ss_100C_1v60: met, worst 0.020 ns" in output
    report = (tmp_path / "report.txt").read_text()
    assert "data_a (source path) 8.0 fF: clock_leaf 6.0 fF, data_b 2.0 fF" in report
    assert "clock_leaf (source clock path) 6.0 fF: data_a 6.0 fF" in report


def test_summary_fails_on_a_removed_section(tmp_path):
    broken = tmp_path / "broken"
    shutil.copytree(CASES / "crosstalk" / "summary", broken)
    table = broken / "func_ss_100C_1v60_bound.tsv"
    table.write_text("".join(line for line in table.read_text().splitlines(keepends=True)
                             if not line.startswith("slack\tbound\thold")))
    code, output = summarize(broken, tmp_path / "report.txt")
    assert code == 1
    assert "no hold section" in output


def test_summary_fails_on_an_unparsed_line(tmp_path):
    broken = tmp_path / "broken"
    shutil.copytree(CASES / "crosstalk" / "summary", broken)
    with open(broken / "func_ss_100C_1v60_single.tsv", "a") as table:
        table.write("slack\tsingle\tsetup\n")
    code, output = summarize(broken, tmp_path / "report.txt")
    assert code == 1
    assert "unparsed line" in output


# temperature

def test_temperature_reads_the_slack_items(tmp_path):
    code, output = run("analyses/temperature.py", "--revision", "small", "--modes", "func",
                       "--report-json", CASES / "temperature" / "report.json", "--report", tmp_path / "report.txt")
    assert code == 0, output
    assert "temperature small setup_func_ss_n40C_1v60: missed, worst -0.500 ns (a/Q to b/D), 3 endpoints" in output
    assert "temperature small hold_func_ff_100C_1v95: met, worst 0.050 ns" in output
    assert "temperature small slew_func_ss_n40C_1v60: finding, 2 pins over" in output
    assert "slew_func_ss_100C_1v60" not in output


def test_temperature_fails_without_an_item(tmp_path):
    text = (CASES / "temperature" / "report.json").read_text()
    broken = tmp_path / "report.json"
    broken.write_text(text.replace('"hold/func/ff_100C_1v95"', '"hold/func/elsewhere"'))
    code, output = run("analyses/temperature.py", "--revision", "small", "--modes", "func",
                       "--report-json", broken, "--report", tmp_path / "report.txt")
    assert code == 1
    assert "no hold/func/ff_100C_1v95 item" in output


# clock nets against the derated electromigration limit

def test_clock_check_fails_on_the_nets_over_the_limit():
    code, output = run("analyses/clock_em_check.py", CASES / "em" / "clock_over.txt")
    assert code == 1
    assert "clock em base: FAIL, 6 of 8 clock nets over the derated limit: clknet_4_3_0_clk 1.314" in output


def test_clock_check_passes_on_nets_within_the_limit():
    code, output = run("analyses/clock_em_check.py", CASES / "em" / "clock_within.txt")
    assert code == 0, output
    assert "clock em base: pass" in output


def test_clock_check_fails_on_a_table_cut_short(tmp_path):
    lines = (CASES / "em" / "clock_over.txt").read_text().splitlines()
    cut = [line for line in lines if not line.startswith("  clknet_7_8__f_clk ")]
    assert len(cut) == len(lines) - 1
    (tmp_path / "cut.txt").write_text("\n".join(cut) + "\n")
    code, output = run("analyses/clock_em_check.py", tmp_path / "cut.txt")
    assert code == 1
    assert "names 8 nets and holds 7 rows" in output


def test_clock_check_fails_on_a_summary_that_disagrees(tmp_path):
    text = (CASES / "em" / "clock_over.txt").read_text()
    changed = text.replace("em base signal_clock: missed, worst ratio 1.314", "em base signal_clock: met, worst ratio 1.314")
    assert changed != text
    (tmp_path / "met.txt").write_text(changed)
    code, output = run("analyses/clock_em_check.py", tmp_path / "met.txt")
    assert code == 1
    assert "disagrees" in output


# hold under the crosstalk bound against the integration notes' figure

def test_crosstalk_hold_check_fails_past_the_figure():
    code, output = run("analyses/crosstalk_hold_check.py", CASES / "crosstalk" / "hold_past.txt")
    assert code == 1
    assert ("crosstalk hold qual: FAIL, the bound's hold is past -0.38 ns: func ss_100C_1v60 -0.585 ns, "
            "shift ss_100C_1v60 -0.585 ns") in output


def test_crosstalk_hold_check_passes_within_the_figure():
    code, output = run("analyses/crosstalk_hold_check.py", CASES / "crosstalk" / "hold_within.txt")
    assert code == 0, output
    assert "crosstalk hold qual: pass" in output


def test_crosstalk_hold_check_fails_on_a_missing_corner(tmp_path):
    lines = (CASES / "crosstalk" / "hold_within.txt").read_text().splitlines()
    cut = [line for line in lines if not line.startswith("crosstalk qual hold_shift_ff_n40C_1v95:")]
    assert len(cut) == len(lines) - 1
    (tmp_path / "cut.txt").write_text("\n".join(cut) + "\n")
    code, output = run("analyses/crosstalk_hold_check.py", tmp_path / "cut.txt")
    assert code == 1
    assert "no hold summary line for shift at ff_n40C_1v95" in output


def test_crosstalk_hold_check_fails_on_a_summary_that_disagrees(tmp_path):
    text = (CASES / "crosstalk" / "hold_past.txt").read_text()
    changed = text.replace("hold_func_ss_100C_1v60: missed, worst -0.585", "hold_func_ss_100C_1v60: missed, worst -0.285")
    assert changed != text
    (tmp_path / "changed.txt").write_text(changed)
    code, output = run("analyses/crosstalk_hold_check.py", tmp_path / "changed.txt")
    assert code == 1
    assert "disagrees" in output


# layout hashes

def record(kind, body=b""):
    return struct.pack(">HH", len(body) + 4, kind) + body


def small_gds(path, day, x):
    date = struct.pack(">12H", 2026, 12, day, 10, 0, 0, 2026, 12, day, 10, 0, 0)
    stream = (record(0x0002, struct.pack(">H", 600)) + record(0x0102, date) + record(0x0206, b"small\0")
              + record(0x0305, bytes(16)) + record(0x0502, date) + record(0x0606, b"top\0")
              + record(0x0800) + record(0x0D02, struct.pack(">H", 68)) + record(0x0E02, struct.pack(">H", 20))
              + record(0x1003, struct.pack(">10i", x, 0, 100, 0, 100, 100, 0, 100, x, 0))
              + record(0x1100) + record(0x0700) + record(0x0400))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(stream)


def hash_list(tmp_path, digest):
    listed = tmp_path / "list.tsv"
    listed.write_text(f"revision\tkind\tpath\tsha256\traw_sha256\nsmall\tgds\tsmall.gds\t{digest}\t-\n")
    return listed


def test_gds_hash_ignores_the_write_dates_only(tmp_path):
    small_gds(tmp_path / "first" / "small.gds", 20, 0)
    code, output = run("scripts/layout_hashes.py", "--build", tmp_path / "first", "--list", hash_list(tmp_path, "-"))
    assert code == 0, output
    digest = output.splitlines()[1].split("\t")[2]
    listed = hash_list(tmp_path, digest)

    small_gds(tmp_path / "later" / "small.gds", 22, 0)
    code, output = run("scripts/layout_hashes.py", "--build", tmp_path / "later", "--list", listed, "--check")
    assert code == 0, output

    small_gds(tmp_path / "changed" / "small.gds", 20, 1)
    code, output = run("scripts/layout_hashes.py", "--build", tmp_path / "changed", "--list", listed, "--check")
    assert code == 1
    assert "small.gds differs" in output


def test_gds_hash_fails_on_a_cut_stream(tmp_path):
    small_gds(tmp_path / "cut" / "small.gds", 20, 0)
    path = tmp_path / "cut" / "small.gds"
    path.write_bytes(path.read_bytes()[:-6])
    code, output = run("scripts/layout_hashes.py", "--build", tmp_path / "cut", "--list", hash_list(tmp_path, "-"))
    assert code == 1
    assert "no ENDLIB" in output or "cut record" in output
