#!/usr/bin/env python3
"""Puts the routed wiring of the changed nets into the connected layout, whose other nets keep theirs."""
import argparse
import re


def net_entries(path, wanted=None):
    """(lines before NETS, {net: entry text}, order, lines after END NETS) of a DEF"""
    head, tail, entries, order = [], [], {}, []
    section = "head"
    current = None
    with open(path) as handle:
        for line in handle:
            if section == "head":
                head.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    section = "nets"
            elif section == "nets":
                if line.startswith("END NETS"):
                    section = "tail"
                    tail.append(line)
                    continue
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    order.append(current)
                    entries[current] = [line]
                else:
                    entries[current].append(line)
            else:
                tail.append(line)
    if section != "tail":
        raise SystemExit(f"{path}: no NETS section")
    return head, entries, order, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    head, entries, order, tail = net_entries(args.connected)
    _, routed, _, _ = net_entries(args.routed)
    names = {name.replace("\\", ""): name for name in entries}
    routed_names = {name.replace("\\", ""): name for name in routed}
    unrouted = []
    for name in changed:
        key = names.get(name.replace("\\", ""))
        routed_key = routed_names.get(name.replace("\\", ""))
        if key is None or routed_key is None:
            raise SystemExit(f"changed net {name} is missing from a layout")
        entry = "".join(routed[routed_key])
        if "ROUTED" not in entry:
            unrouted.append(name)
        entries[key] = routed[routed_key]
    if unrouted:
        print(f"changed nets without wiring (a single pin or none): {' '.join(unrouted)}")
    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    print(f"spliced {len(changed)} nets")


if __name__ == "__main__":
    main()
