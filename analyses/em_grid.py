import argparse
import csv
import math
import re
import sys
import textwrap
import time
from collections import defaultdict
from pathlib import Path

import odb

# black's equation
ACTIVATION_ENERGY_EV = 0.9
CURRENT_EXPONENT = 2
BOLTZMANN_EV_PER_K = 8.617e-5
KELVIN = 273.15

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE = 20000
SHAPE_NAMES = {"STRIPE": "strap", "FOLLOWPIN": "rail", "PIN": "pin", "MACRO": "macro pin", "DRCFILL": "fill"}


class AnalysisError(Exception):
    pass


def read_limits(path):
    """average and rms current density of each layer, as the kit's LEF states them"""
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise AnalysisError(f"technology LEF missing or empty: {path}")
    text = Path(path).read_text()
    limits = {}
    temperatures = set()
    layer_pattern = re.compile(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
    line_pattern = re.compile(r"^\s*(DC|AC)CURRENTDENSITY\s+(AVERAGE|RMS)\s+([0-9.]+)\s*;\s*#\s*(mA/um|mA per via)\s+"
                              r"I(avg|rms)_max\s+at\s+Tj\s*=\s*([0-9.]+)\s*oC\s*$")
    for match in layer_pattern.finditer(text):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if kind is None:
            continue
        entry = {"type": kind.group(1)}
        for line in body.splitlines():
            if "CURRENTDENSITY" not in line:
                continue
            found = line_pattern.match(line)
            if found is None:
                raise AnalysisError(f"unparsed current density line of layer {name} in {path}: {line.strip()}")
            current, measure, value, unit, _, temperature = found.groups()
            expected_unit = "mA per via" if entry["type"] == "CUT" else "mA/um"
            if unit != expected_unit or (current, measure) not in (("DC", "AVERAGE"), ("AC", "RMS")):
                raise AnalysisError(f"unexpected current density form on layer {name}: {line.strip()}")
            entry["average" if current == "DC" else "rms"] = float(value)
            temperatures.add(float(temperature))
        limits[name] = entry
    if not any("average" in entry for entry in limits.values()):
        raise AnalysisError(f"no DCCURRENTDENSITY in {path}")
    # only the lowest routing layers may go without a limit, as li1 does in this kit
    limited = False
    for name, entry in limits.items():
        if entry["type"] != "ROUTING":
            continue
        if "average" in entry:
            limited = True
        elif limited:
            raise AnalysisError(f"layer {name} has no current density in {path} although a lower layer has")
    if len(temperatures) != 1:
        raise AnalysisError(f"the current densities of {path} are given at {sorted(temperatures)} C, "
                            "one temperature expected")
    return limits, temperatures.pop()


def derating(junction_celsius, reference_celsius):
    exponent = ACTIVATION_ENERGY_EV / (CURRENT_EXPONENT * BOLTZMANN_EV_PER_K)
    return math.exp(exponent * (1 / (junction_celsius + KELVIN) - 1 / (reference_celsius + KELVIN)))


def tiles(xlo, ylo, xhi, yhi):
    for tx in range(xlo // TILE, xhi // TILE + 1):
        for ty in range(ylo // TILE, yhi // TILE + 1):
            yield tx, ty


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


class Grid:
    """special wires, pins and via arrays of one supply net, indexed by place"""

    def __init__(self, net):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.pads = defaultdict(list)
        self.wire_count = defaultdict(int)
        self.via_count = defaultdict(int)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_wire(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  box.getWireShapeType())
        # the solver feeds the net at its pins, which it turns into wires
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    self.add_wire(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "PIN")
        # straps over a macro land on the macro's own supply pins
        for term in net.getITerms():
            if term.getInst().getMaster().isBlock():
                for layer, box in term.getGeometries():
                    self.add_wire(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "MACRO")

    def add_wire(self, layer, xlo, ylo, xhi, yhi, kind):
        wire = (xlo, ylo, xhi, yhi, kind)
        self.wire_count[layer] += 1
        for tile in tiles(xlo, ylo, xhi, yhi):
            self.wires[layer, tile].append(wire)

    def add_via(self, box):
        via = box.getBlockVia() or box.getTechVia()
        x, y = box.getViaXY()
        cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
        if not cuts or len({shape.getTechLayer().getName() for shape in cuts}) != 1:
            raise AnalysisError(f"via {via.getName()} at ({x}, {y}) has no cuts or cuts on several layers")
        layer = cuts[0].getTechLayer().getName()
        array = {"name": via.getName(), "x": x, "y": y, "cuts": len(cuts), "rows": 0, "current": 0.0}
        self.via_count[layer] += 1
        self.vias[layer, (x // TILE, y // TILE)].append(array)
        for shape in via.getBoxes():
            if shape.getTechLayer().getType() == "ROUTING":
                pad = (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax(), "PAD")
                for tile in tiles(*pad[:4]):
                    self.pads[shape.getTechLayer().getName(), tile].append(pad)

    def find_wire(self, layer, x0, y0, x1, y1):
        """width of the wire that carries a segment, or of the narrowest of those that carry it end to end"""
        horizontal = y0 == y1
        if not horizontal and x0 != x1:
            raise AnalysisError(f"segment on {layer} is neither horizontal nor vertical")
        low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        middle = ((x0 + x1) // 2, (y0 + y1) // 2)
        candidates = {}
        for tile in tiles(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
            for wire in self.wires.get((layer, tile), ()):
                candidates[id(wire)] = wire
        whole = [wire for wire in candidates.values() if contains(wire, x0, y0) and contains(wire, x1, y1)]
        if whole:
            narrowest = min(whole, key=lambda wire: self.width(wire, horizontal))
            return self.width(narrowest, horizontal), narrowest[4], len(whole)
        # otherwise the wires on the segment's line must cover it between them
        line = y0 if horizontal else x0
        spans = []
        for wire in candidates.values():
            across = (wire[1], wire[3]) if horizontal else (wire[0], wire[2])
            along = (wire[0], wire[2]) if horizontal else (wire[1], wire[3])
            if across[0] <= line <= across[1] and along[1] >= low and along[0] <= high:
                spans.append((along[0], along[1], self.width(wire, horizontal), wire[4]))
        reach = low
        for start, end, _, _ in sorted(spans):
            if start > reach:
                break
            reach = max(reach, end)
        if not spans or reach < high:
            raise AnalysisError(f"no wire of the layout on {layer} carries the segment around {middle}")
        narrowest = min(spans, key=lambda span: span[2])
        return narrowest[2], narrowest[3], len(spans)

    @staticmethod
    def width(wire, horizontal):
        return wire[3] - wire[1] if horizontal else wire[2] - wire[0]

    def shapes_at(self, layer, x, y):
        tile = (x // TILE, y // TILE)
        return [shape for shape in self.wires.get((layer, tile), []) + self.pads.get((layer, tile), [])
                if contains(shape, x, y)]

    def find_via(self, cut, lower, upper, low_point, high_point):
        """the via array that joins the metal at both nodes, nearest to them"""
        below = self.shapes_at(lower, *low_point)
        above = self.shapes_at(upper, *high_point)
        if not below or not above:
            raise AnalysisError(f"a via row's node on {lower if not below else upper} lies on no shape of the layout "
                                f"({low_point if not below else high_point})")
        xlo, xhi = sorted((low_point[0], high_point[0]))
        ylo, yhi = sorted((low_point[1], high_point[1]))
        found = []
        for tile in tiles(xlo - TILE, ylo - TILE, xhi + TILE, yhi + TILE):
            for array in self.vias.get((cut, tile), ()):
                x, y = array["x"], array["y"]
                if any(contains(shape, x, y) for shape in below) and any(contains(shape, x, y) for shape in above):
                    distance = (abs(x - low_point[0]) + abs(y - low_point[1])
                                + abs(x - high_point[0]) + abs(y - high_point[1]))
                    found.append((distance, array))
        if not found:
            raise AnalysisError(f"no via array on {cut} joins the nodes at {low_point} and {high_point}")
        found.sort(key=lambda pair: pair[0])
        if len(found) > 1 and found[1][0] == found[0][0]:
            raise AnalysisError(f"two via arrays on {cut} are equally near the nodes at {low_point} and {high_point}")
        return found[0][1]

    def arrays(self):
        seen = {}
        for key, arrays in self.vias.items():
            for array in arrays:
                seen[id(array)] = (key[0], array)
        return seen.values()


def read_currents(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise AnalysisError(f"current file missing or empty: {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise AnalysisError(f"{path} has the columns {header}, expected {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise AnalysisError(f"unparsed line {number} of {path}: {','.join(row)}")
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                raise AnalysisError(f"unparsed line {number} of {path}: {','.join(row)}") from None
    if not rows:
        raise AnalysisError(f"{path} holds no rows")
    return rows


def describe(element):
    if element["kind"] == "via":
        cuts = "1 cut" if element["cuts"] == 1 else f"{element['cuts']} cuts"
        return f"{element['layer']} array of {cuts} at ({element['x']:.3f}, {element['y']:.3f})"
    shape = SHAPE_NAMES.get(element["shape"], str(element["shape"]).lower())
    return (f"{element['layer']} {shape} {element['width']:.3f} um wide, ({element['x0']:.3f}, {element['y0']:.3f})"
            f"-({element['x1']:.3f}, {element['y1']:.3f})")


def analyse_net(block, tech, net, rows, limits, factor):
    dbu = block.getDbUnitsPerMicron()
    grid = Grid(net)
    elements = []
    counts = defaultdict(int)
    lengths = defaultdict(list)
    offsets = defaultdict(list)
    shared = 0
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        points = [(round(x0 * dbu), round(y0 * dbu)), (round(x1 * dbu), round(y1 * dbu))]
        if layer0 == layer1:
            if tech.findLayer(layer0) is None:
                raise AnalysisError(f"layer {layer0} of {net.getName()} is not in the technology")
            width, kind, carriers = grid.find_wire(layer0, *points[0], *points[1])
            shared += carriers > 1
            lengths[layer0].append(math.hypot(x1 - x0, y1 - y0))
            if "average" not in limits.get(layer0, {}):
                raise AnalysisError(f"{layer0} has no current density in the kit's LEF, "
                                    "so its segments cannot be judged")
            limit = limits[layer0]["average"] * width / dbu * factor
            counts[layer0] += 1
            elements.append({"kind": "wire", "layer": layer0, "shape": kind, "current": abs(current) * 1e3,
                             "width": width / dbu, "limit": limit, "x0": x0, "y0": y0, "x1": x1, "y1": y1})
        else:
            lower = tech.findLayer(layer0)
            cut = lower.getUpperLayer() if lower is not None else None
            if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != layer1:
                raise AnalysisError(f"via row between {layer0} and {layer1} does not join neighbouring layers")
            # the solver joins a via array to nearby nodes of the metal below and above, not to its centre
            array = grid.find_via(cut.getName(), layer0, layer1, points[0], points[1])
            array["rows"] += 1
            array["current"] += abs(current) * 1e3
            offset = max(abs(array["x"] - x) + abs(array["y"] - y) for x, y in points) / dbu
            offsets[cut.getName()].append(offset)
            counts[cut.getName()] += 1
    for layer, array in grid.arrays():
        if not array["rows"]:
            continue
        if "average" not in limits.get(layer, {}):
            raise AnalysisError(f"{layer} has no current density in the kit's LEF, so its vias cannot be judged")
        elements.append({"kind": "via", "layer": layer, "current": array["current"], "cuts": array["cuts"],
                         "limit": limits[layer]["average"] * array["cuts"] * factor,
                         "x": array["x"] / dbu, "y": array["y"] / dbu, "rows": array["rows"], "name": array["name"]})
    for element in elements:
        element["ratio"] = element["current"] / element["limit"]
    unmatched = {layer: sum(1 for key, array in grid.arrays() if key == layer and not array["rows"])
                 for layer in grid.via_count}
    multiple = sum(1 for _, array in grid.arrays() if array["rows"] > 1)
    mapping = {"rows": len(rows), "counts": dict(counts), "wires": dict(grid.wire_count), "vias": dict(grid.via_count),
               "vias_without_row": unmatched, "vias_with_rows": multiple, "shared_segments": shared,
               "lengths": dict(lengths), "offsets": dict(offsets)}
    return elements, mapping


def arguments():
    parser = argparse.ArgumentParser(description="electromigration of the power grid at the static IR load")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--limits", required=True, help="the kit's technology LEF with the current densities")
    parser.add_argument("--ir", required=True, help="sign-off folder with NET.current.csv for each supply net")
    parser.add_argument("--temperature", type=float, required=True, help="junction temperature in C")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def run(args):
    started = time.time()

    limits, reference = read_limits(args.limits)
    factor = derating(args.temperature, reference)

    # layout
    database = odb.dbDatabase.create()
    for lef in args.lef:
        if not Path(lef).is_file():
            raise AnalysisError(f"LEF missing: {lef}")
        odb.read_lef(database, lef)
    if not Path(args.def_file).is_file() or Path(args.def_file).stat().st_size == 0:
        raise AnalysisError(f"layout missing or empty: {args.def_file}")
    chip = odb.read_def(database.getTech(), args.def_file)
    if chip is None or chip.getBlock() is None:
        raise AnalysisError(f"the layout {args.def_file} could not be read")
    block = chip.getBlock()
    tech = database.getTech()
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    supplies.sort(key=lambda net: net.getName())
    if not supplies:
        raise AnalysisError(f"no supply net in {args.def_file}")

    results = {}
    for net in supplies:
        path = Path(args.ir) / f"{net.getName()}.current.csv"
        rows = read_currents(path)
        elements, mapping = analyse_net(block, tech, net, rows, limits, factor)
        results[net.getName()] = (path, elements, mapping)

    write_report(args, limits, reference, factor, results)
    print(f"em {args.revision} grid: {sum(len(elements) for _, elements, _ in results.values())} elements, "
          f"{time.time() - started:.0f} s")
    for name, (_, elements, _) in results.items():
        print(bound_line(args.revision, f"grid_{name}", elements))


def bound_line(revision, bound, elements):
    worst = max(elements, key=lambda element: element["ratio"])
    over = sum(1 for element in elements if element["ratio"] > 1)
    if over:
        return (f"em {revision} {bound}: missed, worst ratio {worst['ratio']:.3f} ({describe(worst)}), "
                f"{over} elements over")
    return f"em {revision} {bound}: met, worst ratio {worst['ratio']:.3f} ({describe(worst)})"


def write_report(args, limits, reference, factor, results):
    lines = [f"Electromigration of the power grid, revision {args.revision}", ""]
    lines.append(f"layout: {args.def_file}")
    for name, (path, _, _) in results.items():
        lines.append(f"currents of {name}: {path}")
    lines.append(f"limits: {args.limits}")
    lines.append("")
    lines += textwrap.wrap(f"The kit states its limits at Tj = {reference:g} C. At the sign-off junction temperature of "
                           f"{args.temperature:g} C they are derated by Black's equation:", 110)
    lines.append(f"  factor = exp((Ea / (n * k)) * (1 / T - 1 / Tref)) = {factor:.3f}")
    lines.append(f"  Ea = {ACTIVATION_ENERGY_EV} eV, n = {CURRENT_EXPONENT}, k = {BOLTZMANN_EV_PER_K} eV/K, "
                 f"T = {args.temperature + KELVIN:.2f} K, Tref = {reference + KELVIN:.2f} K")
    lines += textwrap.wrap("The grid currents are the static solution at the IR analysis's load, so they are average "
                           "currents and are held against the average (DC) limit only.", 110)
    lines.append("")
    lines.append(f"{'layer':8} {'kit average':>12} {'derated':>9}  unit")
    for layer, entry in limits.items():
        if "average" in entry:
            unit = "mA per cut" if entry["type"] == "CUT" else "mA/um of width"
            lines.append(f"{layer:8} {entry['average']:12.3f} {entry['average'] * factor:9.3f}  {unit}")
    unlimited = [layer for layer, entry in limits.items() if entry["type"] == "ROUTING" and "average" not in entry]
    for layer in unlimited:
        lines.append(f"{layer} has no current density in the kit's LEF, so it has no limit. No grid element lies on it.")

    lines.append("")
    lines.append("Solver elements and the layout")
    for name, (_, _, mapping) in results.items():
        counts = ", ".join(f"{layer} {count}" for layer, count in sorted(mapping["counts"].items()))
        lines.append(f"  {name}: {mapping['rows']} rows, every one matched to the layout ({counts})")
        shapes = ", ".join(f"{layer} {count}" for layer, count in sorted(mapping["wires"].items()))
        lines.append(f"    wire shapes in the layout (special wires, supply pins, macro supply pins): {shapes}")
        layout = ", ".join(f"{layer} {count}" for layer, count in sorted(mapping["vias"].items()))
        lines.append(f"    via arrays in the layout: {layout}; without a row: "
                     + ", ".join(f"{layer} {count}" for layer, count in sorted(mapping["vias_without_row"].items()))
                     + f"; with more than one row: {mapping['vias_with_rows']}")
        for layer, values in sorted(mapping["lengths"].items()):
            values.sort()
            lines.append(f"    {layer} segments: length {values[0]:.2f} to {values[-1]:.2f} um, "
                         f"median {values[len(values) // 2]:.2f} um")
        for layer, values in sorted(mapping["offsets"].items()):
            away = sum(1 for value in values if value > 0)
            lines.append(f"    {layer} rows: {away} of {len(values)} have a node off the array's centre, "
                         f"by up to {max(values):.2f} um")
        lines.append(f"    segments that lie in more than one layout shape (strap and pin, or abutting shapes): "
                     f"{mapping['shared_segments']}")
    lines += textwrap.wrap(
        "Each via row stands for one whole via array. The solver joins the array to the nearest node of the metal "
        "below and of the metal above, which can lie a few um away along a strap or rail, so the array taken is the "
        "one that both nodes' shapes reach, nearest to the nodes. Its current is held against the array's cut count "
        "times the per-cut limit (an array with more than one row would get their sum). A wire row is the stretch of "
        "a special wire, supply pin or macro supply pin between two neighbouring solver nodes (cell supply pins, via "
        "arrays, regular points along met5). Its length does not enter the check, and no short-line relief is taken. "
        "Where shapes overlap, the narrowest one that carries the segment sets its width.",
        110, initial_indent="  ", subsequent_indent="  ")

    lines.append("")
    lines.append("Worst element per net and layer")
    lines.append(f"  {'net':6} {'layer':6} {'ratio':>6} {'current mA':>11} {'width um':>9} {'cuts':>5} "
                 f"{'limit mA':>9}  where")
    for name, (_, elements, _) in results.items():
        worst = {}
        for element in elements:
            if element["layer"] not in worst or element["ratio"] > worst[element["layer"]]["ratio"]:
                worst[element["layer"]] = element
        for layer in sorted(worst, key=list(limits).index):
            lines.append(table_row(name, worst[layer]))

    lines.append("")
    lines.append("Ten worst elements")
    everything = [(name, element) for name, (_, elements, _) in results.items() for element in elements]
    everything.sort(key=lambda pair: -pair[1]["ratio"])
    for name, element in everything[:10]:
        lines.append(table_row(name, element))

    lines.append("")
    lines.append("Summary")
    for name, (_, elements, _) in results.items():
        over = sum(1 for element in elements if element["ratio"] > 1)
        worst = max(elements, key=lambda element: element["ratio"])
        lines.append(f"  {name}: {len(elements)} elements, {over} over the derated limit, worst ratio "
                     f"{worst['ratio']:.3f} ({describe(worst)})")
    lines.append("")
    for name, (_, elements, _) in results.items():
        lines.append(bound_line(args.revision, f"grid_{name}", elements))
    Path(args.report).write_text("\n".join(lines) + "\n")


def table_row(name, element):
    width = f"{element['width']:9.3f}" if element["kind"] == "wire" else f"{'':9}"
    cuts = f"{element['cuts']:5d}" if element["kind"] == "via" else f"{'':5}"
    return (f"  {name:6} {element['layer']:6} {element['ratio']:6.3f} {element['current']:11.4f} {width} {cuts} "
            f"{element['limit']:9.3f}  {describe(element)}")


if __name__ == "__main__":
    options = arguments()
    try:
        run(options)
    except AnalysisError as error:
        print(f"em {options.revision} grid: cannot run: {error}")
        sys.exit(1)
