#!/usr/bin/env python3
# Bad input for scripts/spare_report.tcl, made from the placed DEF of the flow:
#   python3 tests/cases/spares/off_chain.py PLACED.def BROKEN.def [SPARE]
# It takes the spare flop SPARE (default spare_g00_flop0) off its scan chain. The flop that it fed reads the
# spare's scan source directly, and the spare's scan input goes to its group's tie LO net, so the chain stays
# whole and the report must fail on both scan pins of the spare.
import re
import sys

STATEMENT = re.compile(r"^(\s*- )(\S+)( .*? ;)$", re.M | re.S)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    spare = sys.argv[3] if len(sys.argv) > 3 else "spare_g00_flop0"
    group = re.match(r"(spare_g\d+)_", spare).group(1)
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    scan_in = f"( {spare} SCD )"
    scan_out = f"( {spare} Q )"
    source_net = next_net = None
    for match in STATEMENT.finditer(nets):
        connections = match.group(3).split(" + ")[0]
        if scan_in in connections:
            source_net = match.group(2)
        if scan_out in connections:
            next_net = match.group(2)
            loads = [f"( {instance} {pin} )" for instance, pin in CONNECTION.findall(connections)
                     if f"( {instance} {pin} )" != scan_out]
    if not source_net or not next_net or not loads:
        sys.exit(f"{spare} is not on a chain in {source}")

    def rewire(match):
        name, body = match.group(2), match.group(3)
        if name == source_net:
            body = " " + " ".join(loads) + body.replace(" " + scan_in, "")
        elif name == next_net:
            for load in loads:
                body = body.replace(" " + load, "")
        elif name == f"{group}_zero":
            body = " " + scan_in + body
        return match.group(1) + name + body

    text = text[:start] + STATEMENT.sub(rewire, nets) + text[end:]
    open(target, "w").write(text)
    print(f"{spare} is off its chain: {source_net} now feeds {' '.join(loads)}")


if __name__ == "__main__":
    main()
