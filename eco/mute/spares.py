#!/usr/bin/env python3
"""Writes eco/mute/spares.tsv: the channel mute's logic, mapped onto the nearest free spare of each kind.

The logic is written here cell by cell, as the RTL patch eco/mute/rtl.patch gives it. A net is either a
new one (mute_*) or the net that a pin of the start database is on (INSTANCE/PIN). Run from the project's
root on a placed or routed layout of release 1.2:

    python3 eco/mute/spares.py --spares build/flow/orfs/results/sky130hd/rfseq/base/spare_cells.tsv \
        --def build/flow/final/6_final.def --out eco/mute/spares.tsv
"""
import argparse
import csv
import math
import re

HOST = "u_host"
OUTPUT = "u_output"


def flop(name):
    return name + "$_DFF_P_"


def logic():
    """(kind, name, {pin: net}, output pin, purpose, side) of each cell of the fix"""
    cells = []
    address = {k: f"{flop(f'u_host.access_address[{k}]')}/Q" for k in range(2, 16)}
    valid = "u_host.access_valid$_DFF_PP0_/Q"
    write = "u_host.access_write$_DFFE_PP0P_/Q"
    strobe = f"{flop('u_host.access_strobe[0]')}/Q"
    # the synchronized resets after the scan bypass (test_mode takes the pin)
    host_reset = "_22669_/X"
    core_reset = "_22203_/X"

    def add(kind, name, pins, output, purpose, side):
        cells.append((kind, name, pins, output, purpose, side))

    # address decode: word 7 with address bits 15:5 zero; bits 5-7, 10, 11 and 13-15 come decoded from
    # the existing register decode (_22225_ and _22222_)
    add("nor2", "mute_a89", {"A": address[8], "B": address[9]}, "Y", "address bits 8 and 9 low", "host")
    add("nand2", "mute_a34n", {"A": address[4], "B": address[3]}, "Y", "address bits 4 and 3 not both high", "host")
    add("nor2", "mute_a34", {"A": "mute_a34n", "B": address[12]}, "Y", "address bits 4, 3 high and 12 low", "host")
    add("nand2", "mute_upper_n", {"A": "mute_a89", "B": "mute_a34"}, "Y", "decode, first half", "host")
    add("nand2", "mute_rest_n", {"A": "_22225_/X", "B": "_22222_/X"}, "Y", "decode, second half", "host")
    add("nor2", "mute_word", {"A": "mute_upper_n", "B": "mute_rest_n"}, "Y", "address is word 7, bit 2 aside", "host")
    add("inv", "mute_word_n", {"A": "mute_word"}, "Y", "decode inverted", "host")
    add("nand2", "mute_valid_n", {"A": valid, "B": address[2]}, "Y", "access valid and bit 2", "host")
    add("nor2", "mute_select", {"A": "mute_valid_n", "B": "mute_word_n"}, "Y", "access to MUTE in progress", "host")
    add("inv", "mute_select_n", {"A": "mute_select"}, "Y", "select inverted", "host")
    add("nand2", "mute_write_n", {"A": write, "B": strobe}, "Y", "write with byte 0 strobed", "host")
    add("nor2", "mute_load", {"A": "mute_write_n", "B": "mute_select_n"}, "Y", "MUTE load enable", "host")
    add("nor2", "mute_clear", {"A": host_reset, "B": core_reset}, "Y", "both domains in reset", "host")

    # register bits, read-back and the crossing buffers
    for bit in range(8):
        data = f"{flop(f'u_host.access_data[{bit}]')}/Q"
        rdata = f"u_host.s_axi_rdata[{bit}]$_DFF_PP0_"
        add("flop", f"mute_{bit}", {"D": f"mute_next_{bit}"}, "Q", f"MUTE bit {bit}", f"host{bit // 2}")
        add("mux2", f"mute_hold_{bit}", {"A0": f"mute_{bit}", "A1": data, "S": "mute_load"}, "X",
            f"bit {bit} load or hold", f"bit{bit}")
        add("inv", f"mute_hold_n_{bit}", {"A": f"mute_hold_{bit}"}, "Y", f"bit {bit} load or hold inverted", f"bit{bit}")
        add("nor2", f"mute_next_{bit}", {"A": f"mute_hold_n_{bit}", "B": "mute_clear"}, "Y",
            f"bit {bit} next state", f"bit{bit}")
        add("a21oi", f"mute_read_n_{bit}", {"A1": "mute_select", "A2": f"mute_{bit}", "B1": f"{rdata}/D"}, "Y",
            f"read data bit {bit} with MUTE, inverted", f"bit{bit}")
        add("inv", f"mute_read_{bit}", {"A": f"mute_read_n_{bit}"}, "Y", f"read data bit {bit} with MUTE", f"bit{bit}")
        add("move", rdata, {"D": f"mute_read_{bit}"}, None, f"read data bit {bit} register", None)
        add("buf8", f"mute_far_{bit}", {"A": f"mute_{bit}"}, "X", f"MUTE bit {bit} to the output stage", f"bit{bit}")

    # OKAY in place of DECERR
    for bit in range(2):
        response = f"u_host.response[{bit}]$_DFFE_PP0P_"
        add("inv", f"mute_response_n_{bit}", {"A": f"{response}/D"}, "Y", f"response bit {bit} inverted", "host")
        add("nor2", f"mute_response_{bit}", {"A": f"mute_response_n_{bit}", "B": "mute_select"}, "Y",
            f"response bit {bit} cleared for MUTE", "host")
        add("move", response, {"D": f"mute_response_{bit}"}, None, f"response bit {bit} register", None)

    # output stage: MUTE of the channel whose sample is registered next; channel bits 0 and 2 exist
    # (_40633_, _22610_), bit 1 is rebuilt from TVALID and TID
    tvalid = "u_output.m_axis_tvalid$_DFF_PP0_/Q"
    tid = [f"u_output.m_axis_tid[{k}]$_DFF_PP0_/Q" for k in range(3)]
    add("xor2", "mute_tid01", {"A": tid[0], "B": tid[1]}, "X", "TID bits 0 and 1 differ", "output")
    add("nand2", "mute_channel1_n", {"A": tvalid, "B": "mute_tid01"}, "Y", "channel bit 1 inverted", "output")
    for pair in range(4):
        add("mux2", f"mute_pair_{pair}", {"A0": f"mute_far_{2 * pair}", "A1": f"mute_far_{2 * pair + 1}",
            "S": "_40633_/Y"}, "X", f"MUTE of channel {2 * pair} or {2 * pair + 1}", "output")
    add("mux2", "mute_quad_0", {"A0": "mute_pair_1", "A1": "mute_pair_0", "S": "mute_channel1_n"}, "X",
        "MUTE of channels 0 to 3", "output")
    add("mux2", "mute_quad_1", {"A0": "mute_pair_3", "A1": "mute_pair_2", "S": "mute_channel1_n"}, "X",
        "MUTE of channels 4 to 7", "output")
    add("mux2", "mute_channel", {"A0": "mute_quad_0", "A1": "mute_quad_1", "S": "_22610_/Y"}, "X",
        "MUTE of the channel registered next", "output")
    add("nor2", "mute_data_valid", {"A": "remap7090/Y", "B": "mute_channel"}, "Y", "stream data enable", "output")
    add("buf8", "mute_data_enable", {"A": "mute_data_valid"}, "X", "stream data enable to 32 bits", "output")
    add("inv", "mute_data_enable_n", {"A": "mute_data_valid"}, "Y", "stream data enable, inverted", "output")
    add("inv", "mute_gate_n", {"A": "u_channel_mux.gate_marker[21]$_DFF_PP0_/Q"}, "Y", "gate inverted", "output")
    add("nor2", "mute_gate", {"A": "mute_gate_n", "B": "mute_channel"}, "Y", "gate of the channel, muted", "output")
    for bit in range(8):
        add("diode", f"mute_far_diode_{bit}", {"DIODE": f"mute_far_{bit}"}, None,
            f"antenna diode of MUTE bit {bit} at the output stage", "output")
    return cells


# spares whose output the router cannot reach in one of the revisions, because held wiring of other nets
# covers it (DRT-0073 in the fix's routing step)
BLOCKED = {"spare_g40_nor0", "spare_g41_inv1", "spare_g40_mux"}

# at most this many cells of a group are used, so that the new wires find tracks between the held ones
GROUP_SHARE = 3

MASTERS = {
    "flop": "sdfrtp_1", "nand2": "nand2_1", "nor2": "nor2_1", "a21oi": "a21oi_1", "mux2": "mux2_1",
    "xor2": "xor2_1", "inv": "inv_2", "buf8": "buf_8", "diode": "diode_2",
}


def read_def_places(path, names):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in names:
                        places[name] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spares = []
    with open(args.spares) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            spares.append(row)
    cells = logic()
    anchors = {net.split("/")[0] for _, _, pins, _, _, _ in cells for net in pins.values() if "/" in net}
    anchors |= {name for kind, name, _, _, _, _ in cells if kind == "move"}
    places = read_def_places(args.def_file, anchors)
    missing = sorted(anchors - set(places))
    if missing:
        raise SystemExit(f"not in the layout: {' '.join(missing)}")

    host_flops = [row for row in spares if row["role"].startswith("flop") and row["domain"] == "host_clk"]
    host_flops.sort(key=lambda row: (int(row["group"][7:]) < 39, row["group"], row["role"]))
    used = set()
    group_use = {}
    assigned = {}
    place_of = {}

    def distance(row, point):
        return math.hypot(float(row["x_um"]) - point[0], float(row["y_um"]) - point[1])

    # the field's flops: the host-domain spares over the host registers, two to a group
    for kind, name, pins, output, purpose, side in cells:
        if kind == "flop":
            row = host_flops.pop(0)
            used.add(row["name"])
            group_use[row["group"]] = group_use.get(row["group"], 0) + 1
            assigned[name] = row["name"]
            place_of[name] = (float(row["x_um"]), float(row["y_um"]))

    centre = {
        "host": centroid([places[a] for a in anchors if a.startswith("u_host")]),
        "output": centroid([places[a] for a in anchors if a.startswith("u_output")]),
    }
    for bit in range(8):
        place_of[f"side_bit{bit}"] = place_of[f"mute_{bit}"]

    # the others in order, each on the free spare of its kind nearest to what it joins
    for kind, name, pins, output, purpose, side in cells:
        if kind in ("flop", "move"):
            continue
        points = [places[net.split("/")[0]] for net in pins.values() if "/" in net]
        points += [place_of[net] for net in pins.values() if net in place_of]
        if side.startswith("bit"):
            points = [place_of[f"side_{side}"]]
        elif side == "output" and kind in ("mux2", "diode"):
            points = [centre["output"]]
        elif not points:
            points = [centre["host" if side.startswith("host") else "output"]]
        target = centroid(points)
        candidates = [row for row in spares if row["name"] not in used and row["name"] not in BLOCKED
                      and row["master"].endswith("__" + MASTERS[kind]) and not row["role"].startswith("flop")
                      and (kind == "diode" or group_use.get(row["group"], 0) < GROUP_SHARE)]
        row = min(candidates, key=lambda row: distance(row, target))
        used.add(row["name"])
        if kind != "diode":
            group_use[row["group"]] = group_use.get(row["group"], 0) + 1
        assigned[name] = row["name"]
        place_of[name] = (float(row["x_um"]), float(row["y_um"]))

    # a spare flop's output already drives its scan chain: the field's bits are named by that pin
    alias = {name: f"{assigned[name]}/Q" for kind, name, _, _, _, _ in cells if kind == "flop"}
    with open(args.out, "w") as handle:
        handle.write("# generated by eco/mute/spares.py from the logic written there; spare cells of release 1.2\n")
        handle.write("cell\tpin\tnet\tpurpose\n")
        for kind, name, pins, output, purpose, side in cells:
            cell = name if kind == "move" else assigned[name]
            for pin, net in pins.items():
                handle.write(f"{cell}\t{pin}\t{alias.get(net, net)}\t{purpose}\n")
            if output and kind != "flop":
                handle.write(f"{cell}\t{output}\t{name}\t{purpose}\n")


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


if __name__ == "__main__":
    main()
