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


STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def via_layers(tech_lef, def_path):
    """layers of each via of the technology LEF and of the DEF's own VIAS section"""
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = set()
        elif name and words[:1] == ["LAYER"]:
            layers[name].add(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    inside = False
    for line in open(def_path):
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match:
                layers[match.group(1)] = set(match.groups()[1:])
    return layers


def wiring_layers(entry, vias):
    """mask layers that a net's wiring draws on"""
    found = set()
    for word in " ".join(entry).split():
        if word in STACK:
            found.add(word)
        elif word in vias:
            found |= vias[word]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--start", required=True, help="the start DEF, whose wiring of the changed nets is removed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--masks", required=True, help="written: the layers whose wiring the fix changes")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    vias = via_layers(args.tech_lef, args.routed)
    vias.update(via_layers(args.tech_lef, args.start))
    _, start, _, _ = net_entries(args.start)
    start_names = {name.replace("\\", ""): name for name in start}
    masks = set()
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
        masks |= wiring_layers(start[start_names[name.replace("\\", "")]], vias) if name.replace("\\", "") in start_names else set()
        masks |= wiring_layers(routed[routed_key], vias)
        entries[key] = routed[routed_key]
    if unrouted:
        print(f"changed nets without wiring (a single pin or none): {' '.join(unrouted)}")
    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    with open(args.masks, "w") as handle:
        for layer in STACK:
            if layer in masks:
                handle.write(layer + "\n")
    print(f"spliced {len(changed)} nets; masks changed: {' '.join(layer for layer in STACK if layer in masks)}")


if __name__ == "__main__":
    main()
