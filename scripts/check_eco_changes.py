#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import time
from collections import Counter
from pathlib import Path

LIMIT_PCT = 3.0
SUPPLY_NETS = ("vccd1", "vssd1")
PHYSICAL_MASTER = re.compile(r"__(fill|decap|tap)")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "HALO", "ROUTINGHALO", "PROPERTY", "GENERATE",
                      "MASKSHIFT", "FOREIGN"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
SPECIAL_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"}
SHOWN = 10


class Unparsed(Exception):
    pass


def read_lef(paths):
    classes = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    classes[name] = []
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif name and not pin and words[0] == "CLASS":
                    classes[name] = words[1:]
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return classes


def sections(path, handlers):
    """Hands each statement of the wanted DEF sections to its handler, and checks the declared counts."""
    counts = {}
    section = None
    statement = []
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in handlers:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit() or words[0] in counts:
                        raise Unparsed(f"{path}:{number}: {line.strip()}")
                    section = words[0]
                    counts[section] = [int(words[1]), 0]
                continue
            if words[:2] == ["END", section] and not statement:
                section = None
                continue
            if not statement and words[0] != "-":
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            statement.extend(words)
            if words[-1] == ";":
                handlers[section](number, statement)
                counts[section][1] += 1
                statement = []
    if section is not None:
        raise Unparsed(f"{path}: the {section} section has no END")
    for name in handlers:
        if name not in counts:
            raise Unparsed(f"{path}: no {name} section")
        declared, listed_count = counts[name]
        if declared != listed_count:
            raise Unparsed(f"{path}: {name} declares {declared} and lists {listed_count}")


def groups(words):
    """The '+ KEYWORD ...' groups of a statement, without the leading words and the final ';'."""
    result = []
    for word in words:
        if word == "+":
            result.append([])
        elif not result:
            raise Unparsed(" ".join(words))
        else:
            result[-1].append(word)
    return result


def component(path, components, number, words):
    if len(words) < 4:
        raise Unparsed(f"{path}:{number}: {' '.join(words)}")
    name, master = words[1].replace("\\", ""), words[2]
    place = None
    try:
        for group in groups(words[3:-1]):
            keyword = group[0] if group else None
            if keyword in PLACEMENTS:
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTATIONS:
                    raise Unparsed(" ".join(words))
                place = (keyword, int(group[2]), int(group[3]), group[5])
            elif keyword == "UNPLACED" and len(group) == 1:
                place = None
            elif keyword not in COMPONENT_KEYWORDS:
                raise Unparsed(" ".join(words))
    except (Unparsed, ValueError):
        raise Unparsed(f"{path}:{number}: {' '.join(words)}")
    if name in components:
        raise Unparsed(f"{path}:{number}: {name} is listed twice")
    components[name] = (master, place)


def wiring(words, status):
    """Shapes of one wiring group (ROUTED and the like), one tuple for each segment between NEWs."""
    shapes = []
    segments = [[]]
    for word in words:
        if word == "NEW":
            segments.append([])
        else:
            segments[-1].append(word)
    for segment in segments:
        if len(segment) < 3:
            raise Unparsed(" ".join(segment))
        layer, width = segment[0], int(segment[1])
        rest = segment[2:]
        attributes = []
        while rest[:1] == ["+"]:
            if len(rest) < 3 or rest[1] not in ("SHAPE", "STYLE", "MASK"):
                raise Unparsed(" ".join(segment))
            attributes.append((rest[1], rest[2]))
            rest = rest[3:]
        items = []
        last = [None, None]
        index = 0
        while index < len(rest):
            if rest[index] == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                if len(values) not in (2, 3):
                    raise Unparsed(" ".join(segment))
                point = [last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2])]
                if None in point:
                    raise Unparsed(" ".join(segment))
                last = point
                items.append(tuple(point) + tuple(values[2:]))
                index = close + 1
            elif rest[index] == "MASK" and index + 1 < len(rest):
                items.append(("MASK", rest[index + 1]))
                index += 2
            else:
                items.append(rest[index])
                index += 1
        if not items:
            raise Unparsed(" ".join(segment))
        shapes.append((status, layer, width, tuple(attributes), tuple(items)))
    return shapes


def special_net(path, nets, number, words):
    name = words[1]
    body = words[2:-1]
    connections = []
    attributes = []
    shapes = Counter()
    try:
        while body[:1] == ["("]:
            close = body.index(")")
            connections.append(tuple(body[1:close]))
            body = body[close + 1:]
        # '+ SHAPE', '+ STYLE' and '+ MASK' belong to the wire segment before them, every other '+' starts a group
        parts = []
        for index, word in enumerate(body):
            if word == "+" and body[index + 1:index + 2] not in (["SHAPE"], ["STYLE"], ["MASK"]):
                parts.append([])
            elif not parts:
                raise Unparsed(word)
            else:
                parts[-1].append(word)
        for keyword, *group in parts:
            if keyword in WIRING:
                if keyword == "SHIELD":
                    keyword, group = f"SHIELD {group[0]}", group[1:]
                shapes.update(wiring(group, keyword))
            elif keyword in SPECIAL_SHAPES:
                shapes[(keyword,) + tuple(group)] += 1
            elif keyword in SPECIAL_KEYWORDS:
                attributes.append((keyword,) + tuple(group))
            else:
                raise Unparsed(keyword)
    except (Unparsed, ValueError, IndexError):
        raise Unparsed(f"{path}:{number}: special net {name} has a part that is not understood")
    nets[name] = {"connections": sorted(connections), "attributes": sorted(attributes), "shapes": shapes}


def read_def(path):
    design = {"components": {}, "special": {}}
    sections(path, {
        "COMPONENTS": lambda number, words: component(path, design["components"], number, words),
        "SPECIALNETS": lambda number, words: special_net(path, design["special"], number, words),
    })
    return design


def physical(master, classes):
    return bool(PHYSICAL_MASTER.search(master)) or bool(PHYSICAL_CLASSES & set(classes.get(master, [])))


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def count_changes(base, eco, classes):
    counted = {}
    failures = []
    for label, design in (("base", base), ("ECO", eco)):
        cells = {}
        for name, (master, place) in design["components"].items():
            if physical(master, classes):
                continue
            if place is None:
                failures.append(f"{name} in the {label} DEF is not placed")
            cells[name] = (master, place)
        counted[label] = cells
    before, after = counted["base"], counted["ECO"]

    kinds = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, place) in after.items():
        if name not in before:
            kinds["added"].append(name)
        elif master != before[name][0]:
            kinds["resized"].append(name)
        elif place and before[name][1] and place[1:] != before[name][1][1:]:
            kinds["moved"].append(name)
    kinds["removed"] = [name for name in before if name not in after]
    return len(before), kinds, failures


def compare_macros(base, eco, classes):
    failures = []
    macros = {}
    for label, design in (("base", base), ("ECO", eco)):
        macros[label] = {name: (master, place[1:] if place else None)
                         for name, (master, place) in design["components"].items()
                         if "BLOCK" in classes.get(master, [])}
    if not macros["base"]:
        failures.append("the base DEF has no macro (no component of a master with LEF CLASS BLOCK)")
    for name, (master, place) in sorted(macros["base"].items()):
        if name not in macros["ECO"]:
            failures.append(f"macro {name} is missing from the ECO")
        elif macros["ECO"][name] != (master, place):
            failures.append(f"macro {name}: {master} at {place} in the base, {macros['ECO'][name][0]} at"
                            f" {macros['ECO'][name][1]} in the ECO")
    for name in sorted(set(macros["ECO"]) - set(macros["base"])):
        failures.append(f"macro {name} is new in the ECO")
    return len(macros["base"]), failures


def compare_supplies(base, eco):
    failures = []
    counts = {}
    for net in SUPPLY_NETS:
        before = base["special"].get(net)
        after = eco["special"].get(net)
        if before is None or after is None:
            failures.append(f"special net {net} is missing from the {'base' if before is None else 'ECO'} DEF")
            continue
        if not before["shapes"]:
            failures.append(f"special net {net} has no wiring in the base DEF")
        counts[net] = sum(before["shapes"].values())
        if before["connections"] != after["connections"] or before["attributes"] != after["attributes"]:
            failures.append(f"special net {net}: its connections or attributes differ")
        only_base = before["shapes"] - after["shapes"]
        only_eco = after["shapes"] - before["shapes"]
        if only_base or only_eco:
            first = next(iter(only_base or only_eco))
            failures.append(f"special net {net}: {sum(only_base.values())} shapes only in the base, "
                            f"{sum(only_eco.values())} only in the ECO, such as {shape_text(first)}")
    return counts, failures


def shape_text(shape):
    words = []
    for part in shape:
        if isinstance(part, tuple):
            words.append(shape_text(part) if any(isinstance(p, tuple) for p in part) else "( " + " ".join(map(str, part)) + " )")
        else:
            words.append(str(part))
    return " ".join(words)


def compare_spares(base, kinds, pattern):
    spares = [name for name in base["components"] if fnmatch.fnmatchcase(name, pattern)]
    failures = [] if spares else [f"the base holds no spare cell named {pattern}"]
    for kind, names in kinds.items():
        touched = sorted(name for name in names if fnmatch.fnmatchcase(name, pattern))
        if touched:
            failures.append(f"spare cells {kind}: {listed(touched)}")
    return len(spares), failures


def write_counts(path, total, kinds, share):
    lines = [f"base_instances\t{total}"]
    lines += [f"{kind}\t{len(names)}" for kind, names in kinds.items()]
    lines += [f"touched\t{sum(len(names) for names in kinds.values())}", f"touched_pct\t{share:.2f}",
              f"limit_pct\t{LIMIT_PCT}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the base revision")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--counts", required=True, help="file for the counts of touched instances")
    parser.add_argument("--spares", help="name pattern of the spare cells, which the ECO must leave as they are")
    args = parser.parse_args()

    started = time.time()
    Path(args.counts).unlink(missing_ok=True)
    try:
        classes = read_lef(args.lef)
        base = read_def(args.base)
        eco = read_def(args.eco)
    except (OSError, Unparsed) as error:
        print(f"FAIL  {error.filename}: {error.strerror}" if isinstance(error, OSError) else f"FAIL  unparsed: {error}")
        return 1

    unknown = sorted({master for design in (base, eco) for master, _ in design["components"].values()
                      if master not in classes})
    if unknown:
        print(f"FAIL  masters in no LEF given: {listed(unknown)}")
        return 1

    failures = 0
    total, kinds, problems = count_changes(base, eco, classes)
    touched = sum(len(names) for names in kinds.values())
    share = 100.0 * touched / total if total else float("inf")
    labels = {"added": "added", "removed": "removed", "resized": "resized, moved or not", "moved": "moved only"}
    for kind, names in kinds.items():
        print(f"      {len(names):6d} {labels[kind]}" + (f": {listed(names)}" if names and kind == "removed" else ""))
    print(f"      counted over {total} placed instances of the base, without fill, decap and tap cells")
    for problem in problems:
        print(f"FAIL  {problem}")
    ok = not problems and total > 0 and share <= LIMIT_PCT
    print(f"{'pass' if ok else 'FAIL'}  {touched} instances touched, {share:.2f}% of the base, at most {LIMIT_PCT}% allowed")
    failures += not ok
    write_counts(args.counts, total, kinds, share)

    macros, problems = compare_macros(base, eco, classes)
    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"{'FAIL' if problems else 'pass'}  macros ({macros}) keep name, master, location and orientation")
    failures += bool(problems)

    if args.spares:
        spares, problems = compare_spares(base, kinds, args.spares)
        for problem in problems:
            print(f"FAIL  {problem}")
        print(f"{'FAIL' if problems else 'pass'}  spare cells ({spares}) keep master and place")
        failures += bool(problems)

    counts, problems = compare_supplies(base, eco)
    for problem in problems:
        print(f"FAIL  {problem}")
    shapes = ", ".join(f"{net} {count}" for net, count in counts.items())
    print(f"{'FAIL' if problems else 'pass'}  supply wiring unchanged, shape by shape ({shapes})")
    failures += bool(problems)

    print(f"ECO check: {failures} failed, {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
