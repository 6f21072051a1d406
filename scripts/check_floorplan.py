#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE_PCT = 1.0
MAX_ASPECT = 2.0
MACRO_GAP_UM = 60.0
GAP_TOLERANCE_UM = 0.5
SCAN_CHAINS = 8
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
GRID_LAYERS = {"met1", "met4", "met5"}
WEST = ["clk", "host_clk", "rst_n", "host_rst_n", "s_axi_*", "seq_*", "scan_en", "test_mode", "scan_in*"]
EAST = ["m_axis_*", "unblank*", "acq_marker", "scan_out*"]
FLOP_OUTPUTS = ("Q", "Q_N")
FILLERS = re.compile(r"__(fill|decap)_")


def read_lef(paths):
    """Size and pin directions of each macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and not pin and words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def statements(lines):
    """DEF statements of one section, each from '-' to ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    design[section] = body
                    section = None
                else:
                    body.append(line)
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []

    for statement in statements(design.pop("COMPONENTS", [])):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
    for statement in statements(design.pop("PINS", [])):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shape = [int(v) for v in layer.groups()[1:]] if layer else [0, 0, 0, 0]
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "boxes": [(int(x) + shape[0], int(y) + shape[1], int(x) + shape[2], int(y) + shape[3]) for x, y in places],
            "use": use.group(1) if use else "SIGNAL",
        }
    # a routed net lists its wires after the connections, and their points look like connections
    for statement in statements(design.pop("NETS", [])):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
    for statement in statements(design.pop("SPECIALNETS", [])):
        # wires have a width, vias stand at one point with width 0, and DRCFILL patches are part of via stacks
        design["special_layers"] |= {layer for layer, width, shape in
                                     re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+)", statement)
                                     if int(width) > 0 and shape != "DRCFILL"}
    return design


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)


def check_outline(check, design, lef, settings):
    dbu = design["dbu"]
    die = design["die"]
    rows = design["rows"]
    heights = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    # fill and decap cells of a routed design take only free space
    used = 0.0
    for master, *_ in design["components"].values():
        if FILLERS.search(master):
            continue
        width, height = lef[master]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
    check.expect(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"utilization {utilization:.2f}% (cells, taps and macros over the core), target "
                 f"{UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT}")
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    aspect = max(width, height) / min(width, height)
    check.expect(aspect <= MAX_ASPECT, f"die {width:.1f} x {height:.1f} um, aspect {aspect:.2f}, at most {MAX_ASPECT}")
    check.expect(float(settings.get("OUTLINE_UTILIZATION", "nan")) == UTILIZATION_PCT,
                 f"flow setting OUTLINE_UTILIZATION {settings.get('OUTLINE_UTILIZATION')}")
    return core


def check_macros(check, design, lef, settings, core):
    dbu = design["dbu"]
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if lef[master]["class"] == "BLOCK" and not FILLERS.search(master):
            width, height = lef[master]["size"]
            macros[name.replace("\\", "")] = (x, y, x + round(width * dbu), y + round(height * dbu), orient)
    check.expect(len(macros) == 10, f"{len(macros)} macros, 10 expected")
    banks = {int(m.group(1)): box for name, box in macros.items() if (m := re.match(r"u_bank(\d)[./]u_macro$", name))}
    for bank, box in sorted(banks.items()):
        wanted = "N" if bank < 4 else "FS"
        check.expect(box[4] == wanted, f"u_bank{bank} orientation {box[4]}, {wanted} wanted")
    for role in ("event", "weight"):
        box = next((b for n, b in macros.items() if re.match(rf"u_{role}[./]u_macro$", n)), None)
        check.expect(box is not None and box[4] == "N", f"u_{role} orientation {box[4] if box else 'missing'}, N wanted")
    if len(banks) == 8:
        south = [banks[b] for b in range(4)]
        north = [banks[b] for b in range(4, 8)]
        check.expect(len({b[1] for b in south}) == 1 and len({b[1] for b in north}) == 1
                     and south[0][3] < north[0][1], "banks 0-3 in one south row, banks 4-7 in one north row")
        for row in (south, north):
            edges = [core[0]] + [v for b in sorted(row) for v in (b[0], b[2])] + [core[2]]
            gaps = [(edges[i + 1] - edges[i]) / dbu for i in range(0, len(edges), 2)]
            check.expect(all(g >= MACRO_GAP_UM - GAP_TOLERANCE_UM for g in gaps),
                         "gaps " + ", ".join(f"{g:.2f}" for g in gaps) + f" um, at least {MACRO_GAP_UM} um")
        event = next(b for n, b in macros.items() if n.startswith("u_event"))
        weight = next(b for n, b in macros.items() if n.startswith("u_weight"))
        check.expect(south[0][3] < event[1] and event[3] < north[0][1] and event[0] < weight[0],
                     "u_event at the west end and u_weight at the east end of the band")

    halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    keep = (round(halo[0] * dbu), round(halo[1] * dbu))
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        width, height = lef[master]["size"]
        if lef[master]["class"] == "BLOCK" or FILLERS.search(master):
            continue
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        for macro in macros.values():
            if (box[0] < macro[2] + keep[0] and macro[0] - keep[0] < box[2]
                    and box[1] < macro[3] + keep[1] and macro[1] - keep[1] < box[3]):
                intruders.append(name)
    check.expect(not intruders, f"no cell within the {halo[0]} um macro keep-out"
                 + (f" ({len(intruders)} are, first {intruders[0]})" if intruders else ""))


def check_pins(check, design):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["boxes"][0] if pin["boxes"] else (None,) * 4
        if matches(name, WEST):
            side_ok = box[0] == die[0]
        elif matches(name, EAST):
            side_ok = box[2] == die[2]
        else:
            side_ok = False
        if not side_ok or pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(name)
    check.expect(not wrong, "signal pins on their sides" + (f" ({len(wrong)} are not, first {wrong[0]})" if wrong else ""))
    height = die[3] - die[1]
    for net in ("vccd1", "vssd1"):
        pin = design["pins"].get(net)
        ys = [(box[1] + box[3]) / 2 for box in pin["boxes"]] if pin else []
        ok = (pin is not None and pin["layer"] == "met5" and min(ys, default=height) < die[1] + 0.05 * height
              and max(ys, default=0) > die[3] - 0.05 * height)
        check.expect(ok, f"{net} pins on met5 at the north and south edges")


def check_layers(check, design, settings):
    check.expect(settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met5",
                 f"signal routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, met1 to met5 wanted")
    extra = design["special_layers"] - GRID_LAYERS
    check.expect(design["special_layers"] and not extra,
                 "grid on " + ", ".join(sorted(design["special_layers"])) + (f" (not allowed: {sorted(extra)})" if extra else ""))


def check_scan(check, design, lef):
    components = design["components"]
    sinks = defaultdict(list)
    driver_of = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            direction = lef[components[instance][0]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver_of[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver_of:
                return net
            source, _ = driver_of[net]
            master_pins = lef[components[source][0]]["pins"]
            inputs = [p for p, d in master_pins.items() if d == "INPUT" and (source, p) in net_of]
            clock_pins = [p for p in inputs if p in ("A", "CLK")]
            net = net_of.get((source, clock_pins[0])) if clock_pins else None
        return net

    def constant_input(instance):
        net = net_of.get((instance, "D"))
        source = driver_of.get(net)
        return net is None or (source is not None and "conb" in components[source[0]][0])

    def repeater_output(instance):
        """The output of a buffer or inverter, which repair puts into the chains."""
        if instance == "PIN":
            return None
        pins = lef[components[instance][0]]["pins"]
        inputs = [p for p, d in pins.items() if d == "INPUT"]
        outputs = [p for p, d in pins.items() if d == "OUTPUT"]
        return outputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def reach(net, port):
        """Scan inputs and the scan output that a net reaches through buffers and inverters."""
        found, front, seen = [], [net], set()
        while front:
            net = front.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if ("PIN", port) in design["nets"].get(net, []):
                found.append(("PIN", port))
            for instance, pin in sinks.get(net, []):
                if pin == "SCD":
                    found.append((instance, pin))
                elif repeater_output(instance):
                    front.append(net_of.get((instance, repeater_output(instance))))
        return found

    chains = []
    for k in range(SCAN_CHAINS):
        port = f"scan_out[{k}]"
        ahead = reach(net_of.get(("PIN", f"scan_in[{k}]")), port)
        flops = []
        ended = False
        while len(ahead) == 1 and len(flops) < len(components):
            instance = ahead[0][0]
            if instance == "PIN":
                ended = True
                break
            flops.append(instance)
            ahead = [s for p in FLOP_OUTPUTS if (instance, p) in net_of for s in reach(net_of[(instance, p)], port)]
        chains.append((flops, ended))
        roots = {clock_root(f) for f in flops}
        check.expect(ended and flops and len(roots) == 1,
                     f"scan chain {k}: {len(flops)} flops from scan_in[{k}] to {port}"
                     + (f", clock {next(iter(roots))}" if len(roots) == 1 else f", {len(roots)} clock roots")
                     + ("" if ended else f", then {len(ahead)} ways on"))
        if flops:
            check.expect(not constant_input(flops[-1]), f"scan chain {k} does not end on a synchronizer's first stage")
    scanned = {f for flops, _ in chains for f in flops}
    unchained = [n for n, c in components.items() if "SCD" in lef[c[0]]["pins"] and n not in scanned]
    check.expect(not unchained, f"every scan flop on a chain" + (f" ({len(unchained)} are not)" if unchained else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    check = Check()
    core = check_outline(check, design, lef, settings)
    check_macros(check, design, lef, settings, core)
    check_pins(check, design)
    check_layers(check, design, settings)
    check_scan(check, design, lef)
    print(f"floorplan check: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
