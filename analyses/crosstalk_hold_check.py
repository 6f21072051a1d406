"""Hold under the crosstalk bound against the figure that the integration notes give the chip team.

Reads each revision's crosstalk report (analyses/crosstalk_summary.py) and fails unless the bound's worst
hold slack is at least -0.38 ns in both modes at both corners. The integration notes give that figure for
the listed miss ("hold misses by up to 0.38 ns at both corners"), so a layout that makes it worse fails
here. Each hold row of the report's table must agree with its summary line, and every mode and corner must
be there, so a report that is cut short or changes its form fails as well.

    python3 analyses/crosstalk_hold_check.py REPORT [REPORT ...]
"""

import argparse
import re
import sys

LIMIT = -0.38
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
ROW = re.compile(r"^(func|shift)\s+(\S+)\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)\s+(.*)$")
SUMMARY = re.compile(r"^crosstalk (\S+) hold_(func|shift)_(\S+): (met|missed), worst (-?[0-9.]+) ns ")


class Unreadable(Exception):
    pass


def hold_bounds(path):
    lines = open(path).read().splitlines()
    table = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            key = (match.group(1), match.group(2))
            if key in table:
                raise Unreadable(f"{path}: two table rows for hold in {key[0]} at {key[1]}")
            table[key] = float(match.group(4))
    summaries = {}
    revisions = set()
    for line in lines:
        if not (line.startswith("crosstalk ") and " hold_" in line):
            continue
        match = SUMMARY.match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed summary line: {line}")
        revisions.add(match.group(1))
        summaries[(match.group(2), match.group(3))] = (float(match.group(5)), match.group(4))
    if len(revisions) != 1:
        raise Unreadable(f"{path}: {len(revisions)} revisions named in the hold summary lines, one expected")
    bounds = {}
    for mode in MODES:
        for corner in CORNERS:
            key = (mode, corner)
            if key not in table or key not in summaries:
                raise Unreadable(f"{path}: no hold {'row' if key not in table else 'summary line'} "
                                 f"for {mode} at {corner}")
            worst, verdict = summaries[key]
            if abs(worst - table[key]) > 0.0005 or (verdict == "met") != (worst >= 0):
                raise Unreadable(f"{path}: the summary of {mode} at {corner} ({worst} ns, {verdict}) "
                                 f"disagrees with the table's bound {table[key]} ns")
            bounds[key] = worst
    return revisions.pop(), bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.reports:
        try:
            revision, bounds = hold_bounds(path)
        except (OSError, Unreadable, ValueError) as error:
            print(f"crosstalk hold: cannot run: {error}")
            failed = True
            continue
        past = {key: value for key, value in bounds.items() if value < LIMIT}
        (mode, corner), worst = min(bounds.items(), key=lambda item: item[1])
        if past:
            failed = True
            named = ", ".join(f"{mode} {corner} {value:.3f} ns" for (mode, corner), value in sorted(past.items()))
            print(f"crosstalk hold {revision}: FAIL, the bound's hold is past {LIMIT} ns: {named}")
        else:
            print(f"crosstalk hold {revision}: pass, worst {worst:.3f} ns ({mode} at {corner}), "
                  f"at least {LIMIT} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
