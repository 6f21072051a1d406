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

    def add(kind, name, pins, output, purpose, side):
        cells.append((kind, name, pins, output, purpose, side))

    # address decode, in two parts. Address bits 7 to 15 are only at the host registers by the west edge
    # (bits 7, 10, 11, 13 to 15 decoded there by _22222_); bits 2 to 6, the access valid, write and
    # strobe have copies in the host logic near the MUTE register (buffers and inverters named below).
    address = {k: f"{flop(f'u_host.access_address[{k}]')}/Q" for k in (8, 9, 12)}
    add("nor2", "mute_a89", {"A": address[8], "B": address[9]}, "Y", "address bits 8 and 9 low", "west")
    add("nand2", "mute_upper_n", {"A": "mute_a89", "B": "_22222_/X"}, "Y", "address bits 7 to 11 and 13 to 15 low, inverted", "west")
    add("nor2", "mute_upper", {"A": "mute_upper_n", "B": address[12]}, "Y", "address bits 7 to 15 low", "west")
    add("buf8", "mute_upper_far", {"A": "mute_upper"}, "X", "address bits 7 to 15 low, to the MUTE register", "west")
    add("nand2", "mute_a23_n", {"A": "rebuffer2570/Y", "B": "_22239_/Y"}, "Y", "address bits 2 and 3 not both high", "east")
    add("nor2", "mute_a234", {"A": "mute_a23_n", "B": "rebuffer2579/Y"}, "Y", "address bits 2 to 4 high", "east")
    add("nand2", "mute_low_n", {"A": "mute_a234", "B": "_22225_/X"}, "Y", "address bits 2 to 6 of word 7, inverted", "east")
    add("nand2", "mute_high_n", {"A": "mute_upper_far", "B": "rebuffer721/Y"}, "Y", "access valid, bits 7 to 15 low, inverted", "east")
    add("nor2", "mute_select", {"A": "mute_low_n", "B": "mute_high_n"}, "Y", "access to MUTE in progress", "east")
    add("buf8", "mute_select_far", {"A": "mute_select"}, "X", "access to MUTE, to the read data and response", "east")
    add("inv", "mute_select_n", {"A": "mute_select"}, "Y", "select inverted", "east")
    add("nand2", "mute_write_n", {"A": "rebuffer723/X", "B": "rebuffer5332/Y"}, "Y", "write with byte 0 strobed", "east")
    add("nor2", "mute_load", {"A": "mute_write_n", "B": "mute_select_n"}, "Y", "MUTE load enable", "east")
    add("buf8", "mute_load_far", {"A": "mute_load"}, "X", "MUTE load enable to the eight bits", "east")
    # the synchronized resets after the scan bypass (test_mode takes the pin), from buffers near the register
    add("nor2", "mute_clear", {"A": "rebuffer5192/X", "B": "load_slew6451/X"}, "Y", "both domains in reset", "east")
    add("buf8", "mute_clear_far", {"A": "mute_clear"}, "X", "clear to the eight bits", "east")

    # register bits, read-back and the crossing buffers; each bit's data from the copy of ACCESS_DATA nearest
    # to its register
    data_copy = ["rebuffer2591/X", "rebuffer2700/Y", "rebuffer6615/X", "rebuffer6616/X", "rebuffer2832/X",
                 "rebuffer2843/X", "rebuffer2854/X", "rebuffer6617/Y"]
    for bit in range(8):
        rdata = f"u_host.s_axi_rdata[{bit}]$_DFF_PP0_"
        add("flop", f"mute_{bit}", {"D": f"mute_next_{bit}"}, "Q", f"MUTE bit {bit}", "host")
        add("mux2", f"mute_hold_{bit}", {"A0": f"mute_{bit}", "A1": data_copy[bit], "S": "mute_load_far"}, "X",
            f"bit {bit} load or hold", f"bit{bit}")
        add("inv", f"mute_hold_n_{bit}", {"A": f"mute_hold_{bit}"}, "Y", f"bit {bit} load or hold inverted", f"bit{bit}")
        add("nor2", f"mute_next_{bit}", {"A": f"mute_hold_n_{bit}", "B": "mute_clear_far"}, "Y",
            f"bit {bit} next state", f"bit{bit}")
        add("buf8", f"mute_far_{bit}", {"A": f"mute_{bit}"}, "X", f"MUTE bit {bit} to the output stage", f"bit{bit}")
        add("a21oi", f"mute_read_n_{bit}", {"A1": "mute_select_far", "A2": f"mute_{bit}", "B1": f"{rdata}/D"}, "Y",
            f"read data bit {bit} with MUTE, inverted", None)
        add("inv", f"mute_read_{bit}", {"A": f"mute_read_n_{bit}"}, "Y", f"read data bit {bit} with MUTE", None)
        add("move", rdata, {"D": f"mute_read_{bit}"}, None, f"read data bit {bit} register", None)

    # OKAY in place of DECERR, at the response register by the west edge
    for bit in range(2):
        response = f"u_host.response[{bit}]$_DFFE_PP0P_"
        add("inv", f"mute_response_n_{bit}", {"A": f"{response}/D"}, "Y", f"response bit {bit} inverted", None)
        add("nor2", f"mute_response_{bit}", {"A": f"mute_response_n_{bit}", "B": "mute_select_far"}, "Y",
            f"response bit {bit} cleared for MUTE", None)
        add("move", response, {"D": f"mute_response_{bit}"}, None, f"response bit {bit} register", None)

    # output stage: MUTE of the channel whose sample is registered next; channel bits 0 and 2 exist
    # (_40633_, _22610_), bit 1 is rebuilt from TVALID and TID. TID bit 1 is taken inverted from the
    # inverter beside its register (rebuffer1005), because its own net runs on met5 to the port.
    tvalid = "u_output.m_axis_tvalid$_DFF_PP0_/Q"
    tid0 = "u_output.m_axis_tid[0]$_DFF_PP0_/Q"
    add("xor2", "mute_tid01_n", {"A": tid0, "B": "rebuffer1005/Y"}, "X", "TID bits 0 and 1 equal", "output")
    add("inv", "mute_tvalid_n", {"A": tvalid}, "Y", "TVALID inverted", "output")
    add("nor2", "mute_channel1", {"A": "mute_tid01_n", "B": "mute_tvalid_n"}, "Y", "channel bit 1", "output")
    for pair in range(4):
        add("mux2", f"mute_pair_{pair}", {"A0": f"mute_far_{2 * pair}", "A1": f"mute_far_{2 * pair + 1}",
            "S": "_40633_/Y"}, "X", f"MUTE of channel {2 * pair} or {2 * pair + 1}", "output")
    add("mux2", "mute_quad_0", {"A0": "mute_pair_0", "A1": "mute_pair_1", "S": "mute_channel1"}, "X",
        "MUTE of channels 0 to 3", "output")
    add("mux2", "mute_quad_1", {"A0": "mute_pair_2", "A1": "mute_pair_3", "S": "mute_channel1"}, "X",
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
GROUP_SHARE = 6
# g40 lies in the densest host logic: with more of its cells in use the router found more nets than tracks
CROWDED = {"spare_g40": 3}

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
        "west": centroid([places[a] for a in anchors if a.startswith("u_host.access_address")]),
        "east": centroid([places[a] for a in ("rebuffer2570", "rebuffer723", "rebuffer5192", "_22225_")]),
        "output": centroid([places[a] for a in anchors if a.startswith("u_output")]),
    }
    for bit in range(8):
        centre[f"bit{bit}"] = place_of[f"mute_{bit}"]

    # the others in order, each on the free spare of its kind nearest to what it joins: the crossing
    # buffers first, beside their registers, then the rest
    order = [cell for cell in cells if cell[0] == "buf8" and cell[1].startswith("mute_far")]
    order += [cell for cell in cells if cell not in order]
    for kind, name, pins, output, purpose, side in order:
        if kind in ("flop", "move"):
            continue
        points = [places[net.split("/")[0]] for net in pins.values() if "/" in net]
        points += [place_of[net] for net in pins.values() if net in place_of]
        if side is not None and (side.startswith("bit") or side == "west" or (side == "output" and kind in ("mux2", "diode"))):
            points = [centre[side]]
        elif not points:
            points = [centre[side]]
        target = centroid(points)
        candidates = [row for row in spares if row["name"] not in used and row["name"] not in BLOCKED
                      and row["master"].endswith("__" + MASTERS[kind]) and not row["role"].startswith("flop")
                      and (kind == "diode" or group_use.get(row["group"], 0) < CROWDED.get(row["group"], GROUP_SHARE))]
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
