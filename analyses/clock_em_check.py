"""Clock nets against the derated electromigration limit.

Reads the clock-net table of each signal electromigration report (analyses/em_signal.tcl) and fails unless
every clock net's worst ratio of current to derated limit is at most 1. The table's own count, each row's
columns and the report's summary line must agree, so a report that is cut short or changes its form fails
as well.

    python3 analyses/clock_em_check.py REPORT [REPORT ...]
"""

import argparse
import re
import sys

LIMIT = 1.0
ROW = re.compile(r"^  (\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.e+-]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)"
                 r"\s+([0-9.]+)\s{2}(.+?)\s{2,}(.*)$")
SUMMARY = re.compile(r"^em (\S+) signal_clock: (met|missed), worst ratio ([0-9.]+) \((\S+), ")


class Unreadable(Exception):
    pass


def clock_rows(path):
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if re.match(r"^Clock nets \((\d+)\)$", line)]
    if len(starts) != 1:
        raise Unreadable(f"{path}: {len(starts)} clock-net tables found, one expected")
    start = starts[0]
    count = int(re.match(r"^Clock nets \((\d+)\)$", lines[start]).group(1))
    if not lines[start + 1].lstrip().startswith("net "):
        raise Unreadable(f"{path}: no column heading under the clock-net table")
    rows = []
    for line in lines[start + 2:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed clock-net row: {line.strip()}")
        rows.append((match.group(1), float(match.group(9)), match.group(10).strip()))
    if len(rows) != count or not rows:
        raise Unreadable(f"{path}: the clock-net table names {count} nets and holds {len(rows)} rows")
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("em ") and " signal_clock: " in line]
    if len(summaries) != 1 or summaries[0] is None:
        raise Unreadable(f"{path}: no single readable signal_clock summary line")
    summary = summaries[0]
    worst = max(rows, key=lambda row: row[1])
    if summary.group(4) != worst[0] or abs(float(summary.group(3)) - worst[1]) > 0.0005 \
            or (summary.group(2) == "met") != (worst[1] <= LIMIT):
        raise Unreadable(f"{path}: the summary line ({summary.group(0)}) disagrees with the table's worst row {worst}")
    return summary.group(1), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.reports:
        try:
            revision, rows = clock_rows(path)
        except (OSError, Unreadable, ValueError) as error:
            print(f"clock em: cannot run: {error}")
            failed = True
            continue
        over = sorted((row for row in rows if row[1] > LIMIT), key=lambda row: -row[1])
        worst = max(rows, key=lambda row: row[1])
        if over:
            failed = True
            named = ", ".join(f"{name} {ratio:.3f}" for name, ratio, _ in over[:8])
            print(f"clock em {revision}: FAIL, {len(over)} of {len(rows)} clock nets over the derated limit: {named}")
        else:
            print(f"clock em {revision}: pass, {len(rows)} clock nets, worst ratio {worst[1]:.3f} "
                  f"({worst[0]}, {worst[2]}), at most {LIMIT}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
