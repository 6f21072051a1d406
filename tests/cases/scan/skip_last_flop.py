#!/usr/bin/env python3
# Bad input for the scan shift test, made from a layout netlist of the flow:
#   python3 tests/cases/scan/skip_last_flop.py NETLIST.v BROKEN.v [CHAIN]
# It rewires the path to scan_out[CHAIN] (default 5) from the chain's last flop to that flop's scan input,
# so the chain is one flop shorter than the stitch reports and the simulation must fail on it.
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    chain = int(sys.argv[3]) if len(sys.argv) > 3 else 5
    text = open(source).read()

    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        instances.append((match, pins))
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                driver[pins[pin]] = len(instances) - 1

    # walk back from the port through repeaters to the last flop
    net = f"scan_out[{chain}]"
    repeater = None
    while True:
        match, pins = instances[driver[net]]
        if "SCD" in pins:
            break
        repeater = driver[net]
        net = pins["A"]
    last_flop = match.group(2).strip()
    bypass = pins["SCD"]
    if repeater is None:
        sys.exit(f"{last_flop} drives scan_out[{chain}] directly, and a port cannot be rewired here")

    match, pins = instances[repeater]
    statement = match.group(0)
    edited = re.sub(r"\.A\(\s*" + re.escape(pins["A"]) + r"\s*\)", lambda _: f".A({bypass} )", statement, count=1)
    text = text[:match.start()] + edited + text[match.end():]
    open(target, "w").write(text)
    print(f"scan_out[{chain}] now skips {last_flop}: {match.group(2).strip()} reads {bypass.strip()}")


if __name__ == "__main__":
    main()
