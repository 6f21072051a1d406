#!/usr/bin/env python3

import argparse
import json
import re
import sys

SLACK = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least 0\)(?:, (.*))?$")
MISSES = re.compile(r"(\d+) of (\d+) endpoints miss")


def fail(text):
    print(f"temperature: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report-json", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--signed", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    parser.add_argument("--added", nargs="+", default=["ss_n40C_1v60", "ff_100C_1v95"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        with open(args.report_json) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{args.report_json}: {error}")
    checks = report.get("checks", {})
    for group in ("slack", "electrical"):
        if group not in checks or not checks[group].get("items"):
            fail(f"{args.report_json}: no {group} items")

    slack = {}
    for item in checks["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        match = SLACK.match(item["text"].split("; ")[0])
        if not match:
            fail(f"unparsed slack item: {item['name']}: {item['text']}")
        misses = MISSES.search(item["text"])
        slack[kind, mode, corner] = (float(match.group(1)), match.group(2) or "", misses.group(1) if misses else "0")

    lines = [f"Timing of {args.revision} at the signed and the added corners", "",
             "slack in ns of each item, from the sign-off's timing run (report.json)"]
    corners = args.signed + args.added
    kinds = sorted({kind for kind, _, _ in slack})
    lines.append(f"{'item':14} {'mode':6} " + " ".join(f"{corner:>13}" for corner in corners))
    for kind in kinds:
        for mode in args.modes:
            values = [slack.get((kind, mode, corner)) for corner in corners]
            if all(value is None for value in values):
                continue
            lines.append(f"{kind:14} {mode:6} " + " ".join(
                f"{value[0]:13.3f}" if value else f"{'-':>13}" for value in values))
    lines.append("")

    verdicts = []
    for mode in args.modes:
        for corner in args.added:
            for kind in ("setup", "hold"):
                if (kind, mode, corner) not in slack:
                    fail(f"no {kind}/{mode}/{corner} item in {args.report_json}")
            for kind in ("setup", "hold"):
                value, path, count = slack[kind, mode, corner]
                state = "met" if value >= 0 else "missed"
                extra = f", {count} endpoints below zero" if value < 0 and count != "0" else ""
                verdicts.append(f"temperature {args.revision} {kind}_{mode}_{corner}: {state}, worst {value:.3f} ns "
                                f"({path}){extra}")
            others = sorted(kind for kind, item_mode, item_corner in slack
                            if item_mode == mode and item_corner == corner and kind not in ("setup", "hold"))
            missed = [kind for kind in others if slack[kind, mode, corner][0] < 0]
            worst = min(slack[kind, mode, corner][0] for kind in others)
            state = f"missed by {', '.join(missed)}" if missed else "met"
            verdicts.append(f"temperature {args.revision} other_slack_{mode}_{corner}: {state}, worst {worst:.3f} ns "
                            f"({', '.join(others)})")

    lines.append("electrical items at the added corners (findings: the limits are the specification's at "
                 "ss_100C_1v60)")
    findings = []
    for item in checks["electrical"]["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[2] not in args.added:
            continue
        lines.append(f"  {item['name']}: {item['status']}, {item['text']}")
        if item["status"] != "pass":
            findings.append(f"temperature {args.revision} {parts[0]}_{parts[1]}_{parts[2]}: finding, {item['text']}")
    lines.append("")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines + verdicts + findings) + "\n")
    for line in verdicts + findings:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
