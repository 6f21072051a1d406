import re
import sys
from pathlib import Path

WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW)\s+)(\S+)(\s+)(\d+)(\s.*?)"
                  r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*$")
RULE_NAME = "EM_NARROW"


def read_cases(path):
    cases = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, net, layer, x, y, width = line.split()
        cases.append({"kind": kind, "net": net, "layer": layer, "x": x, "y": y, "width": float(width), "done": 0})
    if not cases:
        sys.exit(f"no case in {path}")
    return cases


def main():
    layout, case_file, output = sys.argv[1:4]
    cases = read_cases(case_file)
    grid = [case for case in cases if case["kind"] == "grid"]
    signal = {case["net"]: case for case in cases if case["kind"] == "signal"}
    if len(grid) + len(signal) != len(cases):
        sys.exit(f"a case in {case_file} is neither grid nor signal")

    lines = Path(layout).read_text().splitlines(keepends=True)
    scale = None
    section = None
    special_net = None
    signal_net = None
    rule_added = False
    result = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            scale = int(stripped.split()[3])
        words = stripped.split()
        if words[:1] in (["SPECIALNETS"], ["NETS"], ["NONDEFAULTRULES"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None

        # a narrow rule for the signal nets
        if signal and stripped.startswith("NONDEFAULTRULES"):
            line = f"NONDEFAULTRULES {int(words[1]) + 1} ;\n"
        if signal and stripped == "END NONDEFAULTRULES":
            result.append(narrow_rule(signal, scale))
            rule_added = True
        if signal and not rule_added and words[:1] == ["COMPONENTS"]:
            result.append("NONDEFAULTRULES 1 ;\n" + narrow_rule(signal, scale) + "END NONDEFAULTRULES\n")
            rule_added = True

        if section == "SPECIALNETS" and stripped.startswith("- "):
            special_net = words[1]
        if section == "SPECIALNETS" and grid:
            line = narrow_special(line, special_net, grid, scale)

        if section == "NETS" and stripped.startswith("- "):
            signal_net = signal.get(words[1])
        if section == "NETS" and signal_net is not None:
            line = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", line)
            line = re.sub(r" TAPER\b", "", line)
            if re.match(r"\s*\+ ROUTED\b", line) and not signal_net["done"]:
                result.append(f"      + NONDEFAULTRULE {RULE_NAME}\n")
                signal_net["done"] = 1
            if line.rstrip().endswith(";"):
                signal_net = None
        result.append(line)

    for case in cases:
        if case["done"] != 1:
            sys.exit(f"{case['kind']} case on {case['net']} matched {case['done']} wires of {layout}, one expected")
    Path(output).write_text("".join(result))


def narrow_rule(signal, scale):
    widths = {round(case["width"] * scale) for case in signal.values()}
    if len(widths) != 1:
        sys.exit("the signal cases must share one width")
    width = widths.pop()
    layers = "".join(f"      + LAYER {layer} WIDTH {width}\n"
                     for layer in ("li1", "met1", "met2", "met3", "met4", "met5"))
    return f"    - {RULE_NAME}\n{layers}    ;\n"


def narrow_special(line, net, grid, scale):
    found = WIRE.match(line)
    if found is None:
        return line
    lead, layer, space, width, middle, x0, y0, x1, y1 = found.groups()
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(width) // 2
    for case in grid:
        x, y = round(float(case["x"]) * scale), round(float(case["y"]) * scale)
        if case["net"] != net or case["layer"] != layer:
            continue
        if y0 == y1:
            inside = min(x0, x1) <= x <= max(x0, x1) and abs(y - y0) <= half
        else:
            inside = min(y0, y1) <= y <= max(y0, y1) and abs(x - x0) <= half
        if inside:
            case["done"] += 1
            return f"{lead}{layer}{space}{round(case['width'] * scale)}{line[found.end(4):]}"
    return line


if __name__ == "__main__":
    main()
