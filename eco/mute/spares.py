#!/usr/bin/env python3
"""Writes eco/mute/spares.tsv: the channel mute's logic cell by cell, each on a named spare cell.

The logic follows the RTL patch eco/mute/rtl.patch. A net is either a new one (mute_*), a tie net of a
spare group, or the net that a pin of the start database is on (INSTANCE/PIN). Copies of existing signals
(buffers and inverters of release 1.2) are named where the original net runs far from the spare. Run from
the project's root on the routed base layout of release 1.2:

    python3 eco/mute/spares.py --spares build/flow/orfs/results/sky130hd/rfseq/base/spare_cells.tsv \\
        --def build/flow/final/6_final.def --out eco/mute/spares.tsv
"""
import argparse
import csv
import re


def register(name):
    return name + "$_DFF_P_/Q"


# one group for each bit of the field, with its host-domain flop. Groups g40 and g41 over the host
# registers lie in logic so dense that the router found more nets than tracks around them; g05 serves
# in their place.
BIT_GROUPS = [("spare_g39", "flop0"), ("spare_g08", "flop1"), ("spare_g09", "flop1"), ("spare_g43", "flop1"),
              ("spare_g13", "flop1"), ("spare_g05", "flop1"), ("spare_g42", "flop0"), ("spare_g14", "flop1")]

# the copy of ACCESS_DATA nearest to each bit's group
DATA_COPY = ["rebuffer2591/X", "rebuffer2700/Y", "rebuffer6615/X", "rebuffer6616/X", "rebuffer2832/X",
             "rebuffer2840/Y", "rebuffer2854/X", "rebuffer6617/Y"]


def logic():
    """(cell, {pin: net}, output pin, output net, purpose) of each cell of the fix"""
    cells = []

    def add(cell, pins, output, net, purpose):
        cells.append((cell, pins, output, net, purpose))

    # address decode by the host registers at the west edge: word 7 (byte address 0x001C) while an access
    # is valid; _22222_ already decodes address bits 7, 10, 11 and 13 to 15 low, _22227_ inverts bit 4
    address = {k: register(f"u_host.access_address[{k}]") for k in (2, 3, 5, 6, 8, 9, 12)}
    add("spare_g01_nor0", {"A": address[8], "B": address[9]}, "Y", "mute_a89", "address bits 8 and 9 low")
    add("spare_g01_nand0", {"A": "mute_a89", "B": "_22222_/X"}, "Y", "mute_upper_n", "address bits 7 to 11, 13 to 15 low, inverted")
    add("spare_g01_nor1", {"A": "mute_upper_n", "B": address[12]}, "Y", "mute_upper", "address bits 7 to 15 low")
    add("spare_g00_nor0", {"A": address[5], "B": address[6]}, "Y", "mute_a56", "address bits 5 and 6 low")
    add("spare_g01_nand1", {"A": address[2], "B": address[3]}, "Y", "mute_a23_n", "address bits 2 and 3 not both high")
    add("spare_g00_nor1", {"A": "mute_a23_n", "B": "_22227_/Y"}, "Y", "mute_a234", "address bits 2 to 4 high")
    add("spare_g00_nand0", {"A": "mute_a234", "B": "mute_a56"}, "Y", "mute_low_n", "address bits 2 to 6 of word 7, inverted")
    add("spare_g00_nand1", {"A": "mute_upper", "B": "u_host.access_valid$_DFF_PP0_/Q"}, "Y", "mute_high_n",
        "access valid with address bits 7 to 15 low, inverted")
    add("spare_g01_oai", {"A1": "mute_low_n", "A2": "mute_high_n", "B1": "spare_g01_one"}, "Y", "mute_select",
        "access to MUTE in progress (a NOR with B1 high)")
    add("spare_g01_buffer", {"A": "mute_select"}, "X", "mute_select_far", "access to MUTE, to the eight bits")
    add("spare_g00_oai", {"A1": "u_host.access_write$_DFFE_PP0P_/Q", "A2": "spare_g00_zero",
        "B1": register("u_host.access_strobe[0]")}, "Y", "mute_write_n", "write with byte 0 strobed, inverted (a NAND with A2 low)")
    add("spare_g01_inv0", {"A": "mute_select"}, "Y", "mute_select_n", "select inverted")
    add("spare_g00_aoi", {"A1": "mute_write_n", "A2": "spare_g00_one", "B1": "mute_select_n"}, "Y", "mute_load",
        "MUTE load enable (a NOR with A2 high)")
    add("spare_g00_buffer", {"A": "mute_load"}, "X", "mute_load_far", "MUTE load enable, to the eight bits")

    # OKAY in place of DECERR: the response register takes zero while MUTE is accessed
    add("spare_g01_mux", {"A0": "u_host.response[0]$_DFFE_PP0P_/D", "A1": "spare_g01_zero", "S": "mute_select"},
        "X", "mute_response_0", "response bit 0 cleared for MUTE")
    add("spare_g00_mux", {"A0": "u_host.response[1]$_DFFE_PP0P_/D", "A1": "spare_g00_zero", "S": "mute_select"},
        "X", "mute_response_1", "response bit 1 cleared for MUTE")
    moves = [("u_host.response[0]$_DFFE_PP0P_", "D", "mute_response_0", "response bit 0 register"),
             ("u_host.response[1]$_DFFE_PP0P_", "D", "mute_response_1", "response bit 1 register")]

    # the bits: load or hold, cleared while both domains are in reset (the synchronized resets after the
    # scan bypass, from the buffers rebuffer5192 and load_slew6451 near the groups), read-back into the
    # read data register, and a strong buffer for the wire to the output stage
    for bit, (group, flop) in enumerate(BIT_GROUPS):
        rdata = f"u_host.s_axi_rdata[{bit}]$_DFF_PP0_"
        q = f"{group}_{flop}/Q"
        add(f"{group}_mux", {"A0": q, "A1": DATA_COPY[bit], "S": "mute_load_far"}, "X", f"mute_hold_{bit}",
            f"bit {bit} load or hold")
        add(f"{group}_inv0", {"A": f"mute_hold_{bit}"}, "Y", f"mute_hold_n_{bit}", f"bit {bit} load or hold inverted")
        add(f"{group}_nor1", {"A": "rebuffer5192/X", "B": "load_slew6451/X"}, "Y", f"mute_clear_{bit}",
            f"bit {bit}: both domains in reset")
        add(f"{group}_nor0", {"A": f"mute_hold_n_{bit}", "B": f"mute_clear_{bit}"}, "Y", f"mute_next_{bit}",
            f"bit {bit} next state")
        add(f"{group}_{flop}", {"D": f"mute_next_{bit}"}, None, None, f"MUTE bit {bit}")
        add(f"{group}_buffer", {"A": q}, "X", f"mute_far_{bit}", f"MUTE bit {bit} to the output stage")
        add(f"{group}_aoi", {"A1": "mute_select_far", "A2": q, "B1": f"{rdata}/D"}, "Y", f"mute_read_n_{bit}",
            f"read data bit {bit} with MUTE, inverted")
        add(f"{group}_inv1", {"A": f"mute_read_n_{bit}"}, "Y", f"mute_read_{bit}", f"read data bit {bit} with MUTE")
        moves.append((rdata, "D", f"mute_read_{bit}", f"read data bit {bit} register"))

    # output stage: MUTE of the channel whose sample is registered next. Channel bits 0 and 2 exist
    # (_40633_, _22610_ and its input _01237_ inverted), bit 1 is rebuilt from TVALID and TID; TID bit 1 is
    # taken inverted from rebuffer1005, because its own net runs on met5 to the port.
    add("spare_g45_buffer", {"A": "_40633_/Y"}, "X", "mute_channel0", "channel bit 0 to the first selects")
    add("spare_g18_xor", {"A": "u_output.m_axis_tid[0]$_DFF_PP0_/Q", "B": "rebuffer1005/Y"}, "X", "mute_tid01_n",
        "TID bits 0 and 1 equal")
    add("spare_g18_inv0", {"A": "u_output.m_axis_tvalid$_DFF_PP0_/Q"}, "Y", "mute_tvalid_n", "TVALID inverted")
    add("spare_g18_nor0", {"A": "mute_tid01_n", "B": "mute_tvalid_n"}, "Y", "mute_channel1", "channel bit 1")
    for pair, group in enumerate(["spare_g45", "spare_g18", "spare_g23", "spare_g44"]):
        add(f"{group}_mux", {"A0": f"mute_far_{2 * pair}", "A1": f"mute_far_{2 * pair + 1}", "S": "mute_channel0"},
            "X", f"mute_pair_{pair}", f"MUTE of channel {2 * pair} or {2 * pair + 1}")
        add(f"{group}_diode0", {"DIODE": f"mute_far_{2 * pair}"}, None, None, f"antenna diode of MUTE bit {2 * pair}")
        add(f"{group}_diode1", {"DIODE": f"mute_far_{2 * pair + 1}"}, None, None,
            f"antenna diode of MUTE bit {2 * pair + 1}")
    add("spare_g19_mux", {"A0": "mute_pair_0", "A1": "mute_pair_1", "S": "mute_channel1"}, "X", "mute_quad_0",
        "MUTE of channels 0 to 3")
    add("spare_g24_mux", {"A0": "mute_pair_2", "A1": "mute_pair_3", "S": "mute_channel1"}, "X", "mute_quad_1",
        "MUTE of channels 4 to 7")
    add("spare_g45_nand0", {"A": "mute_quad_0", "B": "_22610_/A"}, "Y", "mute_low_quad_n", "channels 0 to 3 selected, inverted")
    add("spare_g45_nand1", {"A": "mute_quad_1", "B": "_22610_/Y"}, "Y", "mute_high_quad_n", "channels 4 to 7 selected, inverted")
    add("spare_g18_nand0", {"A": "mute_low_quad_n", "B": "mute_high_quad_n"}, "Y", "mute_channel",
        "MUTE of the channel registered next")
    add("spare_g45_nor0", {"A": "remap7090/Y", "B": "mute_channel"}, "Y", "mute_data_valid", "stream data enable")
    add("spare_g18_buffer", {"A": "mute_data_valid"}, "X", "mute_data_enable", "stream data enable to the data bits")
    add("spare_g45_inv0", {"A": "mute_data_valid"}, "Y", "mute_data_enable_n", "stream data enable, inverted")
    add("spare_g23_inv0", {"A": "u_channel_mux.gate_marker[21]$_DFF_PP0_/Q"}, "Y", "mute_gate_n", "gate inverted")
    add("spare_g23_nor0", {"A": "mute_gate_n", "B": "mute_channel"}, "Y", "mute_gate", "gate of the channel, muted")
    return cells, moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.spares) as handle:
        spares = {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}
    cells, moves = logic()
    used = [cell for cell, _, _, _, _ in cells]
    for cell in used:
        if cell not in spares:
            raise SystemExit(f"no spare {cell}")
    doubles = sorted({cell for cell in used if used.count(cell) > 1})
    if doubles:
        raise SystemExit(f"spares used twice: {' '.join(doubles)}")
    for cell, _, _, _, _ in cells:
        if cell.split("_")[2].startswith("flop") and spares[cell]["domain"] != "host_clk":
            raise SystemExit(f"{cell} is not a host-domain flop")

    # every INSTANCE/PIN named must be in the layout
    wanted = {net.split("/")[0] for _, pins, _, _, _ in cells for net in pins.values() if "/" in net}
    wanted |= {cell for cell, _, _, _ in moves}
    found = set()
    pattern = re.compile(r"^\s*- (\S+) ")
    with open(args.def_file) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "") in wanted:
                found.add(match.group(1).replace("\\", ""))
    missing = sorted(wanted - found)
    if missing:
        raise SystemExit(f"not in the layout: {' '.join(missing)}")

    with open(args.out, "w") as handle:
        handle.write("# generated by eco/mute/spares.py from the logic written there; spare cells of release 1.2\n")
        handle.write("cell\tpin\tnet\tpurpose\n")
        for cell, pins, output, net, purpose in cells:
            for pin, source in pins.items():
                handle.write(f"{cell}\t{pin}\t{source}\t{purpose}\n")
            if output:
                handle.write(f"{cell}\t{output}\t{net}\t{purpose}\n")
        for cell, pin, net, purpose in moves:
            handle.write(f"{cell}\t{pin}\t{net}\t{purpose}\n")


if __name__ == "__main__":
    main()
